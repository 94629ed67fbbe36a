# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Placed design](runs/place.png)

The picture is the placed database of run `place-6` (commit c9d6382, RTL of
c6d8445), written by `flow/scripts/place.tcl` and scaled down by
`make picture`: a 496 x 106 um core with the 16 bank SRAMs in one row and the
wheel's two SRAMs in the centre gap.

## Status

RTL freeze is declared at the design of commit c6d8445: later RTL changes need
a reason from a report, a review or a failing test. The outline figures of
both revisions, from the frozen scan-inserted netlist, are in the
specification (Floorplan, Outline at RTL freeze).

The RTL, its testbench, the reference model, the constraints of both modes
and the flow through detailed routing are in place, and the routed ECO,
finishing and view stages are written; finishing and the views were tried
only on an unrouted database. Run `droute-1` routed the design in detail
down to 232 violations, all at the pin edge of one wheel SRAM, and was
stopped in its 30th iteration without writing a database
(`runs/droute.rst`). The routed ECO, GDS of the routed design and the full
sign-off run have not been made yet, so nothing is signed off. The block is
flat, so its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `function-3`, `+test=workload`, 48c81e4 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-2`, `+test=latency`, c6d8445 |
| placed setup at SS, 5% OCV, 10% SRAM derate, 40 ps | WNS within 5% of the period | +2.2 ps, TNS 0 | `place-6`, c9d6382 |
| setup and hold after the clock tree, SS and FF | met | +0.4 ps setup, -0.2 ps hold (open) | `cts-8`, bb6717e |
| global routing overflow | none | 0 | `groute-3`, 47bd21f (route identical to `groute-2`) |
| detailed routing violations | none | 232 in iteration 29, all at the west pin edge of `u_head2_sram`; run stopped, no database (open) | `droute-1`, 47bd21f |
| four-state reset, scan shift through all 16 chains | pass | pass on the clock tree database | `cts-6`, 370ab5b |
| SLVT share | at most 32% of cells | 6.0% placed | `place-6`, c9d6382 |
| utilization, base outline | 50% | 49.9% from the netlist, 50.6% placed | `place-6`, c9d6382 |
| outline | about 4.5:1 | 4.66:1, core 496 x 106 um | `place-6`, c9d6382 |
| cells | about 50,000 | 98,804 placed (open) | `place-6`, c9d6382 |
| line and branch coverage | 90% | 100% of lines and branches | `function-3`, 48c81e4 |
| mutants, all modules | 26 of 30 | 27 of 30 | `function-3`, 48c81e4 |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-3`, 48c81e4 |
| IR drop, DRC, LVS, port skew, gate-level bench, routed timing | as specified | not run on this design | |

Open items, also in `signoff/pending` once a sign-off run judges them:

- No routed database, GDS of the routed design or full sign-off run yet.
  Detailed routing (`droute-1`) reached 259 violations by its seventh
  iteration and only 232 by its 29th, all between the pin nets at the west
  edge of the wheel's SRAM `u_head2_sram`, whose 66 pins sit on nearly every
  M4 track of a 6 um edge. It was stopped unfinished, and the router now ends
  after 20 iterations so that its database is kept. The pin edge needs room
  in the floorplan (`runs/droute.rst`), which means placement, the clock tree
  and routing again. The router took 46 GB of the machine's 47 GB at 12
  threads.
- Timing after routing is not yet known. On global-route parasitics
  (`grepair-2`) setup read -269.8 ps and hold -18.8 ps, but single
  two-pin nets there show delays that are not physical (242 ps on a 2 um
  net), so the routed design is to be judged on extracted parasitics, with
  the ECO stage repairing what remains (`runs/groute.rst`).
- The layout check misses its clock limits on the clock tree of the current
  stage (`cts-8`, `runs/cts.rst`): skew between registers 167 ps at SS
  against 60 ps, insertion up to 582 ps against 400 ps, SRAM skew 104 ps
  against 60 ps, and clock-pin slew up to 105 ps at TT against 60 ps at 32
  pins, which the sign-off tool also judges (ASAP7, 60 ps at the typical
  corner). The stage now buffers clock wires over 60 um and the SRAM
  branches, which took the slew down from 370 ps at 198 pins (`cts-6`). The
  gated and ungated branches need closer balance for the skew.
- The design has about twice the planned cells at every bank count
  (`runs/synth-banks.rst`); 5,229 hold buffers came on top at the clock tree
  (`cts-8`), and on `cts-6` another 6,057 at global routing (`grepair-2`).
- The clock tree is the tool's balanced tree from the north-centre pin, not
  the plan's trunks along both bands with a branch down each channel. Two
  SRAMs are clocked up to 5.6 ps later than their 40 ps early target
  (`cts-8`), which hold repair makes up.
- Three mutants survive (`runs/function-3.rst`); two of them change only the
  sweep's speed, for which the specification gives no bound under request
  load.
- `PENDING_SETS` reads low under bursts of pending-set requests from several
  banks; the interface description lists this saturation.
- The queue model gives 1.26 ACK events a cycle at four banks
  (`python3 model/queue_model.py`), below the specification's "about 1.5";
  the block is built with eight banks, where the bench measures 2.000.
- No sign-off run reaches a deadline past the 4.19 s horizon; the bench's
  `+wheel_span=272000` does, outside the sign-off set, and has not been run
  on this commit.
- `cmd_rsp_status` is unknown after reset until the first response. It is
  response data read only with `cmd_rsp_valid`, so the four-state reset check
  leaves it out.
- The trimmed revision (`ganymede_pto_trim`) has not been started.

## Building

You need the machine's sign-off tool `signoff` on the PATH, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 views come from the flow's
platform folder; nothing of the kit is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): reference model, bench, coverage and mutants, then synthesis, floorplan, power grid, placement without the timing-driven passes, the floorplan check and an early sign-off run |
| `make model` | model self-test, vector check, throughput table |
| `make bench` | `signoff run` of the bench alone |
| `make place` | synthesis through timing-driven detailed placement |
| `make cts`, `make groute`, `make grepair`, `make droute`, `make eco` | clock tree, global routing, repairs on global-route parasitics, fill and detailed routing, repairs on the routed database |
| `make finish`, `make views` | fill, final database, netlists, SDC and GDS; abstract, timing models and parasitics of both corners |
| `make signoff` | everything to GDS, a whole `signoff run` in both modes and corners, then the scan shift, four-state reset and layout checks |
| `make own-checks` | the scan shift, four-state reset and layout checks alone, on `build/flow/final.odb` |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture` | the scaled-down layout picture in `runs/` |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every output and may be a link to a scratch folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench, and the benches of the scan shift and four-state reset checks |
| `model/` | reference model, vector generator and queue model |
| `tests/cases/` | test inputs written here (generated vectors) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the stages from floorplan to views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, design review |
| `runs/` | run table, run records, layout picture |
