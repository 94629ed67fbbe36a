# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the routed design of run `droute-2` (commit 552601a, RTL of
c6d8445) as written by `flow/scripts/finish.tcl`, without supply nets and
fill, scaled down as `make picture` does: a 496 x 106 um core with the 16
bank SRAMs in one row and the wheel's two SRAMs in the centre gap.
`runs/place.png` shows the placed design of `place-7`.

## Status

RTL freeze is declared at the design of commit c6d8445: later RTL changes need
a reason from a report, a review or a failing test. The outline figures of
both revisions, from the frozen scan-inserted netlist, are in the
specification (Floorplan, Outline at RTL freeze).

The full design has been taken to a routed GDS with the committed scripts
(`place-7` to `droute-2`, `runs/route-2.rst`), and one whole sign-off run,
`signoff-1`, has judged that GDS in both modes at the slow, typical and fast
corners (`runs/signoff-1.rst`). Nothing is signed off: the run ends in
SIGNOFF FAIL, and its misses stand in `signoff/pending`. The routed database
of `signoff-1` is `7_droute.odb` finished directly
(`make finish FLOW_BUILD=build/flowdr FLOW_ROUTED=build/flow/7_droute.odb`,
then `signoff run ... -D layout=build/flowdr`), since the routed ECO stage
has no routed result yet. `make signoff` finishes the same routed database,
in `build/flow`, until the ECO stage routes cleanly. The block is flat, so
its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `function-3`, `+test=workload`, 48c81e4 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-2`, `+test=latency`, c6d8445 |
| placed setup at SS, 5% OCV, 10% SRAM derate, 40 ps | WNS within 5% of the period | +30.0 ps, TNS 0 | `place-7`, 552601a |
| routed setup, func, SS | met | -165.4 ps, 322 endpoints (open) | `signoff-1`, 51ceb3d |
| routed hold, func and shift | met | -53.7 ps SS, -43.3 ps FF, 222 endpoints at FF (open) | `signoff-1`, 51ceb3d |
| global routing overflow | none | 0 | `groute-4`, 552601a |
| detailed routing | no violation | 0 from the router; 1 M4 corner spacing in sign-off (open) | `droute-2`, `signoff-1` |
| DRC, LVS, IR drop | clean, clean, 2% a rail | DRC clean on 123 of 612 windows the tool drew, LVS clean on 115,784 nets, 1.57% on VDD | `signoff-1`, 51ceb3d |
| gate-level bench, equivalence with the synthesized netlist | pass | pass | `signoff-1`, 51ceb3d |
| scan shift through all 16 chains, four-state reset | pass | pass on the routed design | `signoff-1` layout, 51ceb3d |
| clock skew, insertion, clock-pin slew | 60 ps, 400 ps, 60 ps | 242.4 ps, 693.4 ps at SS, 144.2 ps at TT (open) | `signoff-1` layout, 51ceb3d |
| SLVT share | at most 32% of cells | 5.8% routed | `signoff-1` layout, 51ceb3d |
| utilization, base outline | 50% | 49.9% from the netlist, 53.7% routed with taps | `signoff-1` layout, 51ceb3d |
| outline | about 4.5:1 | 4.66:1, core 496 x 106 um | `place-7`, 552601a |
| cells | about 50,000 | 115,294 routed (open) | `droute-2`, 552601a |
| line and branch coverage | 90% | 100% of lines and branches | `function-5`, 8e46041 |
| mutants, all modules | 26 of 30 | 28 of 30 | `function-5`, 8e46041 |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-5`, 8e46041 |

Open items, each also in `signoff/pending` where a sign-off check judges it:

- Setup misses by 165.4 ps at SS on the routed design. The worst paths are
  clock skew: a launching flop below a clock gate with four more buffer
  levels than the capturing flop's branch gets its clock 164 ps later. The
  tree is the tool's balanced tree from the north-centre pin, with gated and
  ungated branches balanced coarsely, not the plan's trunks along both bands
  with a branch down each channel. Register skew is 242.4 ps at SS against
  60 ps, insertion up to 693.4 ps against 400 ps, clock-pin slew 144.2 ps at
  TT against 60 ps, and four port registers miss the port skew bar (89.4 ps
  at SS against 62.5 ps).
- Hold misses by 53.7 ps at SS from `scan_in[0]` into a chain's first flop,
  and 222 endpoints at FF. The routed ECO stage repairs hold and tie fanout
  on the routed database. Its run `eco-5` inserted 66 tie cells and 19 hold
  buffers, but its detailed route reported 1,682,252 violations at 30% of
  the first iteration and was stopped; the cause was not found, so the
  stage has no routed result yet. Setup repair there stops with RSZ-0074 (a
  net whose kept global route misses pins) and is left out
  (`runs/route-2.rst`).
- One TIELO cell drives 66 pins across the die, with a slew of 4.8 ns. The
  ECO stage gives every tied pin its own tie cell, but has not yet routed
  (above); the placement stage does not split tie fanout.
- The `rtl` check finds 3,100 registers whose next state differs from the
  RTL. Synthesis merged the per-bank copies of the ring configuration and
  left 99 wheel registers without names, so 2,854 RTL registers have no
  partner and the cones that read them differ. The equivalence of the
  final and synthesized netlists and the gate-level bench pass. The copies
  are now marked `keep` in the RTL, and Yosys `synth -flatten` of the RTL
  keeps all eight (280 flops, 19,820 in all, against 35 and 19,575 before),
  but the netlist and layout have not been rebuilt. The unnamed wheel
  registers are not yet addressed.
- One M4 corner spacing violation that the router does not report, at
  (204.38, 82.12) um between `_037007_` and `net14298`.
- The design has about twice the planned cells at every bank count
  (`runs/synth-banks.rst`), and 115,294 after routing with 12,664 hold
  buffers, above the 100,000 ceiling of the specification. The placer also
  leaves the corners of the core nearly empty and packs the cells toward
  its middle (`runs/final.png`).
- Two mutants survive (`runs/function-5.rst`). Survivor 3 changes link
  bits that no port sees, by a reading of the RTL (`runs/function-4.rst`).
  Survivor 29 changes only the sweep's rate, which the specification does
  not bound under request load.
- At four banks the design accepts 1.27 ACK events a cycle, below the
  "about 1.5" of the requirements. This was measured with the bench's
  workload on a build with `NUM_BANKS=4`, its connections mapped to the
  built banks, outside the sign-off set; the queue model gives 1.26. The
  deadline SRAM port is the limit (specification, Budgets), and even a port
  without idle cycles would give only 1.37. The block is built with eight
  banks, where the bench measures 2.000.
- No sign-off run reaches a deadline past the 4.19 s horizon; the bench's
  `+wheel_span=272000` does, outside the sign-off set, and has not been run
  on this commit.
- `cmd_rsp_status` is unknown after reset until the first response. It is
  response data read only with `cmd_rsp_valid`, so the four-state reset check
  leaves it out.
- The detailed router needs 45 GB of the machine's 47 GB at 8 threads.
- The trimmed revision (`ganymede_pto_trim`) has been taken through
  floorplan, power grid and the quick placement of CI only
  (`runs/trim-place-1.rst`). It has no routed layout, views or sign-off run
  yet, and the pin comparison has run only on placed databases
  (`runs/pins-1.rst`).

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
| `make bench4` | the workload run on a four-bank build, in `build/bench4`, printing its `FIGURE ack_per_cycle` |
| `make place` | synthesis through timing-driven detailed placement |
| `make cts`, `make groute`, `make grepair`, `make droute`, `make eco` | clock tree, global routing, repairs on global-route parasitics, fill and detailed routing, repairs on the routed database |
| `make finish` | fill, final database, netlists, SDC and GDS |
| `make views` | the hand-off views of both revisions: routed database, GDS, abstract, timing models and parasitics of both corners, netlist, SDC of both modes, pin placement |
| `make signoff` | both revisions, the base first: everything to GDS, a whole `signoff run` in both modes and corners, then the scan shift, four-state reset and layout checks, and last `make compare-pins` |
| `make signoff-trim` | the trimmed revision's part of `make signoff` alone, with `make compare-pins` |
| `make compare-pins` | the trimmed revision's pins against the base's, on both final databases |
| `make own-checks` | the scan shift, four-state reset and layout checks alone, on `build/flow/final.odb` |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture` | the scaled-down layout picture in `runs/` |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every output and may be a link to a scratch folder. `FLOW_REVISION=trim`
selects the trimmed revision for any flow or check target: its layout is
built in `build/trim` from the base revision's synthesized netlist in
`build/flow`, and it is judged by `signoff/ganymede_pto_trim.toml`.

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
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `runs/` | run table, run records, layout picture |
