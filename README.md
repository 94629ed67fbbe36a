# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Placed design](runs/place.png)

The picture is the placed database of run `place-3` (RTL of commit
648a28b), written by `flow/scripts/place.tcl` and scaled down by
`make picture`. It still has the plan's 416 um core, which gave a 3.0:1
outline; the floorplan has since been changed to the specification's 4.5:1
(run `place-4`, placement not finished).

## Status

The RTL, its testbench, the reference model, the constraints of both modes
and the flow through detailed placement are in place. The clock tree,
routing, GDS and a full sign-off run have not been done, so nothing is signed
off, and RTL freeze has not been declared. The block is flat, so its
sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `function-2`, `+test=workload`, c6d8445 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-2`, `+test=latency`, c6d8445 |
| placed setup at SS, ideal clocks, 5% OCV, 10% SRAM derate, 40 ps | WNS within 5% of the period | +8.7 ps, TNS 0 | `place-3`, 648a28b |
| SLVT share | at most 32% of cells | 6.0% | `place-3`, 648a28b |
| utilization, base outline | 50% | 49.9% at the floorplan, 52.0% placed | `place-4`, c6d8445 |
| outline | about 4.5:1 | 4.66:1, core 496 x 106 um | `place-4`, c6d8445 |
| cells | about 50,000 | 103,849 placed (open) | `place-4`, c6d8445 |
| line and branch coverage | 90% | passes | `function-2`, c6d8445 |
| mutants, all modules | 26 of 30 | 24 of 30 (open) | `function-2`, c6d8445 |
| mutants, control logic | 14 of 20 | passes | `function-2`, c6d8445 |
| hold, clock tree, routing, IR drop, DRC, LVS, scan shift, four-state reset | as specified | not run | |

Open items, also in `signoff/pending` where the sign-off tool judges them:

- The design has about twice the planned cells at every bank count
  (`runs/synth-banks.rst`).
- Six mutants survive (`runs/function-2.rst`).
- The per-lane configuration copies, the smaller bank port and pending set,
  and the 4.5:1 floorplan have only been through the quick placement that CI
  runs, without the timing-driven passes, which gave WNS -530 ps
  (`runs/place-4.rst`). Timing at the 4.5:1 outline is therefore not known
  yet.
- The queue model gives 1.26 ACK events a cycle at four banks
  (`python3 model/queue_model.py`), below the specification's "about 1.5";
  the block is built with eight banks, where the bench measures 2.000.
- No sign-off run reaches a deadline past the 4.19 s horizon; the bench's
  `+wheel_span=272000` does, outside the sign-off set, and has not been run
  on this commit.
- Under random start states the bench's port check flags a ready output in
  the first two cycles of power-up, before the reset synchronizer has acted;
  the gate-level runs will need the bench to wait for reset there.

## Building

You need the machine's sign-off tool `signoff` on the PATH, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3. The ASAP7 views come from the flow's platform
folder; nothing of the kit is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): reference model, bench, coverage and mutants, then synthesis, floorplan, power grid, placement without the timing-driven passes, the floorplan check and an early sign-off run |
| `make model` | model self-test, vector check, throughput table |
| `make bench` | `signoff run` of the bench alone |
| `make place` | synthesis through timing-driven detailed placement |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture` | the scaled-down layout picture in `runs/` |

`build/` holds every output and may be a link to a scratch folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | reference model, vector generator and queue model |
| `tests/cases/` | test inputs written here (generated vectors) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the floorplan, power grid and placement stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, design review |
| `runs/` | run table, run records, layout picture |
