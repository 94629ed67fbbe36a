# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the base revision's routed design of `eco-20`, signed off
by `signoff-11`: `make-2`'s first routed ECO round and the second round of
7ed0dff, as written by `flow/scripts/finish.tcl` without supply nets and
fill and scaled down as `make picture` does: the 16 bank SRAMs in one row
and the wheel's two SRAMs in the centre gap.
`runs/place.png` shows the placed design of `place-10` (`make-1`),
`runs/trim-place.png` the placed trimmed revision (`trim-place-4`, the
placement that its signed-off layout grew from), and `runs/trim-final.png`
the trimmed revision's routed design of `trim-make-3`, signed off by
`trim-signoff-3`:

![Routed trimmed revision](runs/trim-final.png)

## Status

RTL freeze is declared at the design of commit 0f10588: the clock gates are
RTL instances of `pto_clock_gate`, the waiting sweep resumes, `PENDING_SETS`
counts every request, and every register of the RTL survives synthesis under
its own name. Later RTL changes need a reason from a report, a review or a
failing test. The outline figures of both revisions come from its
scan-inserted netlist (specification, Floorplan, Outline at RTL freeze).

**The base revision `ganymede_pto` gives SIGNOFF PASS** on `make`'s own
layout: `signoff-12` (`runs/signoff-12.rst`), `make signoff-revision
FLOW_REVISION=base` at d7e9a24, the base half of `make signoff`, built the
hand-off views, ran `signoff run` (29 checks passed, among them setup
+9.2 ps, hold +3.4 ps at FF, slew 0 pins, DRC, LVS, routing, IR drop,
clocks, gate-level simulation, mutants, the register comparison with the
RTL and `record` against `runs/signoff.csv`) and the own checks (scan shift,
four-state reset, layout figures), all passing, in 1 h 5 min. Its figures
equal those of `signoff-11` (`runs/signoff-11.rst`), which first signed off
that layout (`eco-20`, run by hand with 7ed0dff's second ECO round) with
`--record`. The build folder it read is what `make finish` writes from
committed files at d7e9a24: `make-1` (40a2cf4) built the stages up to
detailed routing, `make-3` (db58601) the two routed ECO rounds and the
finishing stage, whose final DEF and netlist equal `eco-20`'s line for
line, and `base-grepair-1` (`runs/base-grepair-1.rst`) ran the repairs on
global routes again with the script of 86d4c83, whose new global route is
for the trimmed revision alone: its database equals `make-1`'s byte for
byte, so no later stage changed. Since 3ab8656 the route of a routed ECO
round's changed nets stops after 20 iterations (`trim-make-2`,
`runs/trim-make-2.rst`); `eco_route.tcl` enters both rounds' checksums, so
`make` would now run the base's two routed ECO rounds, finishing stage and
sign-off again, which has not been done: the base's sign-off stands for the
flow of d7e9a24. What has not run either is one `make signoff` from an
empty build folder. No release has been made: `signoff run --release`
waits for both revisions to pass in one `make signoff` from an empty build
folder.

**Base revision, history of this closure.** `make-1` (`runs/make-1.rst`),
the base rebuilt by `make finish` from an empty build folder on 40a2cf4 in
3 h 8 min at 8 threads, failed `signoff-8` on hold (-0.68 ps at two input
ports) and slew (13 pins at FF). b2383c1 picks the port budgets' reference
on the extracted routes and repairs inputs with 10 ps of margin, and on
DRT-1231 routes the stopped pin's net again with the changed nets;
6d96008 routes again nets that the route left without a wire; def510d gives
the setup repair 5 ps of margin; 7ed0dff handles violations left by the
route of the changed nets, as above.

**The trimmed revision `ganymede_pto_trim` gives SIGNOFF PASS** on
`make`'s own layout: `trim-signoff-3` (`runs/trim-signoff-3.rst`), run with
`--record` on the layout of `trim-make-3` (`make finish
FLOW_REVISION=trim` with the flow of 3ab8656, `runs/trim-make-3.rst`),
passed all 29 checks that apply, among them the `[frozen]` comparison of its
logic with the base's netlist (0 changes), equivalence, setup (+3.3 ps,
outputs +4.2 ps), hold (+3.2 ps at FF), slew (0 pins), DRC, LVS, routing,
IR drop, clocks, gate-level simulation and mutants. Its scan shift and
four-state reset checks pass and its pins match the base's (`compare_pins`);
its layout figures miss on one: the ring_clk clock-pin slew at TT, 65.0 ps
at the input of one branch buffer against 60 ps, where sign-off, which
takes the register clock pins, reads 46.5 ps. That pin sits 80 um from its
trunk driver on a 140 um net of 2.3 kOhm that the tree stage's 90 um
repeater spacing allows, and read 64.6 ps already on the detailed route;
it has a row in `signoff/pending`. `trim-signoff-4`
(`runs/trim-signoff-4.rst`) ran the same layout through `make
signoff-trim`: SIGNOFF PASS with `record` compared (30 checks). Its layout
figures judged the utilization against the base's 48 to 52%, since the
nested make kept the limits that its base-revision parent had exported
empty; `flow/checks.mk` now treats an empty limit as unset, and the figure
then passes at 56.15% against 54 to 58%.

**Trimmed revision, history of this closure.** `trim-signoff-1` (on
`trim-eco-1`, 2998dd8) failed on setup (-24.8 ps), output setup (-24.2 ps),
slew (98 pins) and `record`. Built again by `make` on `make-1`'s chains,
the detailed route stopped at 30 violations on M6 at bank 3's deadline SRAM
pin edge (`trim-droute-2`). Tried and not kept there: M6 held back at the
16 pin edges or at that edge alone (`trim-route-7` to `trim-route-9`, all
overflowing the global route), the router's whole schedule again
(`trim-droute-3`), and the nets of the violations, or all 240 nets within
2 um of them, routed again on their own guides (`trim-reroute-1`,
`trim-reroute-2`). The cause (`trim-grepair-1`): the repairs on global
routes routed their nets against more room than the global route allowed,
about 2,000 more M6 crossings of the macro row. Since 86d4c83 the trimmed
revision's repair session first routes the whole design globally, M4 and M6
holding back 10%, and its detailed route ends clean (`trim-droute-5`,
`trim-make-1`). Its second routed ECO round then stopped making progress in
the route of its changed nets, which ran the router's whole schedule: 12
violations at the 18th iteration and 369 on 172 nets after the 56th, 45
minutes in (`trim-make-2`, stopped). Since 3ab8656 that route stops after
20 iterations and hands the nets of its violations to the next try; in
`trim-make-3` the second try ended clean.

`runs/signoff.csv` holds the figures of `signoff-11` (base) and
`trim-signoff-3` (trimmed revision). The block is flat, so its sign-off
timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `signoff-2` bench, a52d2c8 |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `signoff-2` bench, a52d2c8 |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `signoff-2` bench, a52d2c8 |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | base +9.2 ps (outputs +36.4 ps); trimmed +3.3 ps (outputs +4.2 ps) | `signoff-11` and `signoff-12` on `eco-20`, 7ed0dff and d7e9a24; `trim-signoff-3` on `trim-make-3`, 3ab8656 |
| routed hold, func and shift | met | base +3.4 ps at FF, +7.2 ps at TT, +10.4 ps at SS; trimmed +3.2 ps at FF, +10.2 ps at TT, +15.4 ps at SS | `signoff-11`, `signoff-12`; `trim-signoff-3` |
| port skew, clock-pin slew at TT (sign-off, register clock pins) | 62.5 ps, 60 ps | base 14.0 ps (clk, SS), 43.7 ps; trimmed 16.4 ps, 46.5 ps | `signoff-11`, `signoff-12`; `trim-signoff-3` |
| slew, capacitance, fanout | Liberty and SDC limits | base 0 pins over, worst slew 0.3068 ns at FF against 0.32 ns; trimmed 0 pins over, worst 0.316 ns at FF | `signoff-11`, `signoff-12`; `trim-signoff-3` |
| DRC, LVS, IR drop | clean, clean, 2% a rail | clean, clean, 1.58% (VDD) and 1.49% (VSS) on the base; clean, clean, 1.65% and 1.56% on the trimmed revision | `signoff-11`, `signoff-12`; `trim-signoff-3` |
| power | reported | 87.49 mW (base), 87.87 mW (trimmed) at TT on the workload | `signoff-11`, `signoff-12`; `trim-signoff-3` |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | `eco-20`: 340.3 to 377.4 ps, 37.1 ps; `trim-make-3`: 329.5 to 386.1 ps, 56.6 ps | own checks of `signoff-12`, d7e9a24; `trim-own-3`, 3ab8656 |
| SRAM clock skew at SS (project's check) | 60 ps | `eco-20` 31.3 ps; `trim-make-3` 51.6 ps | own checks of `signoff-12`; `trim-own-3` |
| clock-pin slew at TT, every tree pin (project's check) | 60 ps | `eco-20` 58.3 ps (clk), 55.5 ps (ring_clk); `trim-make-3` 58.3 ps (clk), 65.0 ps (ring_clk, one branch buffer's input; open) | own checks of `signoff-12`; `trim-own-3` |
| pins of the trimmed revision against the base | north, east, west unchanged; south in order and spacing | pass | `trim-own-3` (`make compare-pins`, `eco-20` against `trim-make-3`), 3ab8656 |
| hold buffers | a few hundred | base `eco-20`: 618 after the tree, 701 on global routes and 137 in its ECO rounds (1,456; open) | `hold-buffers-2` on `make-3`'s databases, db58601 |
| detailed routing | clean | base: 0 violations (`droute-7`, 28 min of routing at 8 threads, 22.4 GB; `eco-20`); trimmed: 0 violations (`trim-make-1`, 31 min of routing; `trim-make-3`) | `droute-7`, 40a2cf4; `eco-20`, 7ed0dff; `trim-make-1`, 86d4c83; `trim-make-3`, 3ab8656 |
| SLVT share | at most 32% of cells | 4.96% (base, `eco-20`), 4.87% (trimmed, `trim-make-3`) | own checks of `signoff-12`; `trim-own-3` |
| utilization, base outline | 50% | 49.86% from the netlist, 52.10% with taps | `eco-20` layout figures, 7ed0dff |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `signoff-2`, a52d2c8 |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um (50,515 um2) | `trim-own-3` layout figures, `trim-signoff-3`, 3ab8656 |
| cells | about 100,000, at most 150,000 | 108,665 cells routed, fill and taps aside (layout figures' count) | `eco-20`, 7ed0dff |

Open items, each also in `signoff/pending` where a check judges it:

- Both revisions by `make signoff` in one piece, and release 1.0. The base
  is signed off on `make`'s own build folder at the flow of d7e9a24
  (`signoff-12`), whose stages `make-1`, `make-3` and `base-grepair-1`
  built; the routed ECO's capped route of 3ab8656 means that `make` would
  now run its two routed ECO rounds again, which has not run. The trimmed
  revision is signed off on the layout that `make finish` built at 3ab8656
  (`trim-signoff-3`, `trim-signoff-4`). `make signoff` from an empty build
  folder, for both revisions, has not run in one piece, so `signoff run
  --release` has not been run and release 1.0 is not made.
- Trimmed revision's layout figures: the ring_clk clock-pin slew at TT
  misses at one tree pin (65.0 ps against 60 ps, `trim-own-3`), the input of
  a branch buffer 80 um from its trunk driver on a net of 2.3 kOhm; the tree
  stage places its repeaters up to 90 um apart. Register clock pins read
  46.5 ps (`trim-signoff-3`). Not tried: a tighter repeater spacing on the
  trunk, which reruns both revisions from the tree stage.
- Hold buffers: 1,456 in `eco-20`, where a balanced tree should need a few
  hundred: 618 in the tree stage, 701 on global routes and 118 and 19 in the
  routed ECO rounds, counted in each stage's database (`hold-buffers-2`,
  `runs/hold-buffers-2.rst`); the first ECO round's `RSZ-0032` line reports
  6 of its 118, its repair's count having started again midway, which is
  where the earlier figure of 1,341 came from.
  Of the 944 chains of hold buffers in its final database, 215 start at
  input ports, which get 10 ps more hold margin, and 552 at a register's
  output, 350 of whose ends are scan inputs of the next register in the
  chain; none drives an SRAM pin (`hold-buffers-1`,
  `runs/hold-buffers-1.rst`). The chains are stitched by location, so
  neighbours on different clock leaves see the leaves' skew; stitching
  them by leaf after the tree is not tried.
- Flow time. At 8 threads the base takes 3 h 8 min from synthesis to GDS
  (`make-1`), about 2 h of it in detailed routing and the routed ECO rounds,
  and its views, sign-off run and own checks 1 h 5 min at 4 jobs
  (`signoff-12`), so both revisions one after the other would take about
  8.5 h. Detailed routing and each routed ECO round's route take 20 to 23
  GB each, so two of them cannot run side by side on this 47 GB machine.
  What drives the router's memory is not found (`runs/droute-mem.rst`); it
  follows neither the thread count (19.4 GB at 4 threads against 19.9 GB at
  8 at the same point of one route, `router-memory-1`,
  `runs/router-memory-1.rst`) nor the number of nets routed. `make signoff`
  therefore builds both revisions side by side once the base's
  clock tree stands, their routes taking turns through a lock file: by the
  stage times above that comes to about 6.3 h (the trimmed revision's routes
  waiting for the base's, the base's sign-off run beside them). It has not
  run in one piece yet.
- Clock gate enables. The setup paths with the least slack in both
  revisions end at clock gate enables (the queue entry gates': +9.2 ps in
  `signoff-11`, +3.3 ps in `trim-signoff-3`), whose clock pins stand a stage
  above the registers that the balance aligns; the routed ECO delays such a
  gate's clock within the insertion bound where the registers below it have
  room.
- The routed ECO's first round routes every net again
  (`FLOW_ECO_ROUTE=all`); the whole route moves paths and slews that its
  repairs had met (`trim-eco-1`: +0.7 ps on the ECO's estimate, -27.2 ps
  once routed; `make-1`: 11 slew pins after it). The second round routes
  its changed nets alone, and on DRT-1231, a net left without a wire or
  violations left it adds those nets and tries again, up to three times,
  before it routes every net. That route stops after 20 iterations since
  3ab8656 (`trim-make-2`, `trim-make-3`).
- The flow's own extraction and sign-off differ at output ports: the
  trimmed revision's `cmd_rsp_conn[5]` reads -3.7 ps after the routed ECO
  (`trim-make-3`) and +4.2 ps in `trim-signoff-3`, since sign-off sets the
  port budgets' reference register on its own extraction.
- At four banks the design accepts 1.274 ACK events a cycle, below the
  "about 1.5" of the requirements. The deadline SRAM's single port is the
  limit (specification, Budgets): 64% of its cycles go to the lane, 29% to
  the wheel and 7% stay idle, and even a port without idle cycles would give
  1.37. The block is built with eight banks, where the bench measures 2.000.
- The sweep of a crowded slot meets its budget of 10 cycles a step
  (specification, Budgets), not the plan's 5 cycles a step; the crowd run
  holds it to that budget.
- `cmd_rsp_status` is unknown after reset until the first response. It is
  response data read only with `cmd_rsp_valid`, so the four-state reset check
  leaves it out.
- The bench's twelve runs take 49 to 57 s in all against the tool's 40 s
  budget, which it reports as a note.
- The input ports' lists and hold-margin procedure are written twice, in
  `grepair.tcl` and `eco.tcl`. `grepair.tcl` changed for the trimmed
  revision's global route without the fold, since the trimmed revision's
  `make` run had already passed that stage when the fold came up; it waits
  for the next change that reruns both revisions' repairs anyway.

## Building

You need the machine's sign-off tool `signoff` on the PATH, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys (`sby`) with Yices, KLayout and Python 3. The ASAP7 views come from the flow's
platform folder; nothing of the kit is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): reference model, bench, coverage and mutants, the formal proof of the multicycle path, then synthesis, floorplan, power grid, placement without the timing-driven passes, the floorplan check and an early sign-off run |
| `make model` | model self-test, vector check, throughput table |
| `make bench` | `signoff run` of the bench alone |
| `make formal` | the proof (sby, k-induction) that the command unit never loads its answer on the edge after its connection register changes, which the functional SDC's only multicycle path rests on, at eight and at four banks, and the same proof failing on two copies of the unit that break it |
| `make bench4` | the runs `queue_full` and `late_load` and the workload on a four-bank build, in `build/bench4`, printing the workload's `FIGURE ack_per_cycle` |
| `make place` | synthesis through timing-driven detailed placement |
| `make cts`, `make groute`, `make grepair`, `make droute`, `make eco`, `make eco2` | clock tree, global routing, repairs on global-route parasitics, fill and detailed routing, then two rounds of repairs on the routed database: the first routes every net again, the second only the nets it changes (of every net if that stops on DRT-1231) |
| `make finish` | fill, final database, netlists, SDC and GDS, from the second routed ECO round's database |
| `make views` | the hand-off views of both revisions: routed database, GDS, abstract, timing models and parasitics of both corners, netlist, SDC of both modes, pin placement |
| `make signoff` | both revisions: the base up to its clock tree, then both side by side (logs in `build/signoff_logs`), each to GDS with its views, a whole `signoff run` in both modes and corners and the scan shift, four-state reset and layout checks, their detailed routes and routed ECO rounds taking turns through a lock file; last `make compare-pins` |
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
| `formal/` | the property and sby script of the multicycle path's proof |
| `tests/cases/` | test inputs written here (generated vectors) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the stages from floorplan to views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `runs/` | run table, run records, layout picture |
