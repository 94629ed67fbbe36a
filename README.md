# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros. A trimmed revision,
`ganymede_pto_trim`, is the same netlist in an outline less the south strip.

![Routed design](runs/final.png)

The picture is the base revision's final database of `make-4` on the RTL of
8f0a1fe (`build/flow/final.png` scaled as `make picture` does): the 16 bank
SRAMs in one row and the wheel's two SRAMs in the centre gap;
`runs/place.png` is the same run's placement. The trimmed revision's
pictures `runs/trim-final.png` and `runs/trim-place.png` are of its layout
on the same RTL (`trim-make-4`).

## Status

**RTL.** The RTL is frozen again at 8f0a1fe. Against the first freeze
(0f10588) it mends three defects: a command followed by an ACK event of the
same connection, while that bank's queue was full, could stop the block for
good (dispatch); a load of a deadline 2^21 - 1 ticks past stopped the sweep
for 2^21 ticks (33.5 s), and one just under 2^21 ticks ahead of a lagging
sweep could do the same (command unit, lane and wheel); and the answer
multicycle path of the functional SDC was false at four to seven banks
(command unit). The directed runs `queue_full` and `late_load` fail on the
RTL before the mends and pass on 8f0a1fe at eight and at four banks
(`tests-2`, `runs/tests-2.rst`), and `make formal` proves the multicycle
path at both bank counts and refutes it on two bad copies (`formal-1`). On
ffe1a0f, whose lanes held the replacement tick of such a load in a register
that 8f0a1fe moves into the command unit's context, the bench passed all 16
items, with 100% of lines and branches covered and every mutant caught
(`function-8`, tree 22ec4e5). On 8f0a1fe `make ci` passes from a clean
worktree with an empty home folder: bench 16 of 16, every line, branch and
mutant, the formal check, the floorplan check and the early sign-off run
(`function-9`, tree 3540f7c; again `function-10`, tree 8e13ac6).

**Bench.** The bench of e14fac2 adds four cases to `queue_full`: a read
whose connection's ACK, accepted before it, waits in its intake with another
connection's ACK behind it, and a read followed by ACKs of its connection in
every cycle, each on both ACK ports. They catch four one-line faults of the
dispatch: `make faults` builds the bench on each and requires `queue_full`
to fail with its case's line (`tests-3`, `runs/tests-3.rst`). On e14fac2 the bench passes all 16 items with every
line, branch and mutant (`function-11`), and `make ci` passes from a clean
worktree with an empty home folder, `make faults` included (`function-12`,
tree 56da385). These cases have run on the RTL
only: the gate-level runs of `signoff-13` and `trim-signoff-5` took the
bench before them.

**Layout and sign-off.** Both revisions give SIGNOFF PASS on the RTL of
8f0a1fe, each on the layout that `make` built from that RTL's one
scan-inserted netlist at 8 threads (flow de65f60), with the scan shift,
four-state reset and layout checks passing:

- base `ganymede_pto`: layout `make-4` (`runs/make-4.rst`), sign-off
  `signoff-13` and own checks `own-5` (`runs/signoff-13.rst`);
- trimmed `ganymede_pto_trim`: layout `trim-make-4` from `make-4`'s
  netlist and clock tree (`runs/trim-make-4.rst`), sign-off
  `trim-signoff-5` and own checks `trim-own-4`
  (`runs/trim-signoff-5.rst`); its pins agree with the base's (`pins-3`,
  `runs/pins-3.rst`).

What is not done: the requirements' sign-off run, one `make signoff` from
a clean checkout through both revisions, has not run in one piece; the
stages of each layout ran under `make` across two working sessions, and
the first routed ECO round's database of `make-4` was renamed into place
by hand after its session ended, the one step of that round that `make`
did not run. No release is made: `signoff run --release` admits no open
item, and `four-bank-throughput` is open. No ECO script or patch outside
the flow's stages is kept: both layouts come from the stages that `make`
runs. `runs/signoff.csv` holds the figures of `signoff-13` and
`trim-signoff-5`.

The previous RTL (0f10588) gave SIGNOFF PASS in both revisions
(`signoff-12` and `trim-signoff-3`, flows d7e9a24 and 3ab8656) on layouts
that this RTL supersedes.

Figures of the current RTL and bench, each with the commit that its run
took:

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks, sign-off workload | at least 1.99 | 2.000 (seeds 1 to 3) | `workload-1`, ffe1a0f; bench of `function-8` |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 to 1.287 (sign-off workload), 1.313 to 1.329 (uniform, one request in 32; open) | `workload-1`, ffe1a0f; 1.274 by `make bench4` on 8f0a1fe |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-9` bench, 8f0a1fe |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `function-9` bench, 8f0a1fe |
| command with an ACK of its connection against a full bank queue | answered | 40 to 44 cycles after acceptance (bound 258) | `tests-2`, ffe1a0f and 8f0a1fe |
| read with its connection's ACK waiting behind older events, another ACK behind it; read with its connection's ACKs in every cycle after it | the earlier ACK takes effect first (interface, Where requests meet); later ACKs never hold the marker back (specification, Ordering) | 75 and 50 cycles after acceptance, on each ACK port, at eight and four banks | `tests-3`, 8f0a1fe, bench of e14fac2 |
| one-line faults of the dispatch (`make faults`) | caught | 4 of 4, by `queue_full` at eight and four banks | `tests-3`, 8f0a1fe, bench of e14fac2 |
| load of a deadline 2^21 - 1 ticks past | reported when the next tick begins | 28 cycles into the next tick; the tick after for a load accepted in the last 12 cycles of a tick | `tests-2`, ffe1a0f and 8f0a1fe |
| answer multicycle path | proven where it is used | proven at eight and four banks | `formal-1`, 8f0a1fe |
| line and branch coverage | 90% | 100% of lines and branches (1,320 and 655) | `function-11`, 8f0a1fe, bench of e14fac2 |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-11`, 8f0a1fe, bench of e14fac2 |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-11`, 8f0a1fe, bench of e14fac2 |
| cells of the synthesized netlist | about 100,000, at most 150,000 | 103,669 | `make-4`, 8f0a1fe |

Layout figures of the RTL of 8f0a1fe (the block is flat, so its sign-off
timing is its flat timing; `runs/signoff.csv` holds the figures of
`signoff-13`). Base: layout `make-4`, sign-off `signoff-13`, own checks
`own-5`. Trimmed: layout `trim-make-4`, sign-off `trim-signoff-5`, own
checks `trim-own-4`, pins `pins-3`. All on flow de65f60.

| target | specification | base | trimmed | run |
|---|---|---|---|---|
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | +13.98 ps (outputs +45.1 ps) | +2.78 ps (outputs +50.6 ps) | `signoff-13`, `trim-signoff-5` |
| routed hold, func and shift | met | +3.13 ps at FF, +9.84 ps at TT, +14.18 ps at SS | +3.32 ps at FF, +7.06 ps at TT, +7.03 ps at SS | `signoff-13`, `trim-signoff-5` |
| port skew, clock-pin slew at TT (sign-off, register clock pins) | 62.5 ps, 60 ps | 15.2 ps, 47.9 ps | 15.1 ps, 45.6 ps | `signoff-13`, `trim-signoff-5` |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over, worst slew 0.3174 ns at FF against 0.32 ns | 0 pins over, worst slew 0.3194 ns at FF | `signoff-13`, `trim-signoff-5` |
| DRC, LVS, IR drop | clean, clean, 2% a rail | clean, clean, 1.58% (VDD) and 1.49% (VSS) | clean, clean, 1.66% (VDD) and 1.56% (VSS) | `signoff-13`, `trim-signoff-5` |
| power | reported | 87.42 mW at TT on the workload | 88.21 mW | `signoff-13`, `trim-signoff-5` |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | 340.9 to 383.3 ps, 42.4 ps | 353.4 to 400.0 ps (at the bound), 46.5 ps | `own-5`, `trim-own-4` |
| SRAM clock skew at SS (project's check) | 60 ps | 32.3 ps | 46.5 ps | `own-5`, `trim-own-4` |
| clock-pin slew at TT, every tree pin (project's check) | 60 ps | 58.0 ps (clk), 41.1 ps (ring_clk) | 57.7 ps (clk), 43.0 ps (ring_clk) | `own-5`, `trim-own-4` |
| pins of the trimmed revision against the base | north, east, west unchanged; south in order and spacing | | 134 north, 351 east, 101 west unchanged; 20 south in order and spacing; 31 straps a supply at the same x | `pins-3` |
| hold buffers | a few hundred | 865 after the tree, 715 on global routes, 107 in the routed ECO rounds (1,687; open) | 1,263, 1,563 and 327 (3,153; open) | `make-4`, `trim-make-4` |
| detailed routing | clean | 0 violations (61 min of routing at 8 threads, 22.6 GB) | 0 violations (80 min, 21.6 GB) | `make-4`, `trim-make-4` |
| SLVT share | at most 32% of cells | 4.70% | 4.65% | `own-5`, `trim-own-4` |
| utilization | 50% (base), 56% (trimmed) | 49.87% from the netlist, 52.16% with taps | 56.16% from the netlist, 59.04% with taps | `own-5`, `trim-own-4` |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | core 496.0 x 96.4 um, die 500.364 x 100.956 um (50,515 um2) | `signoff-13`, `trim-signoff-5` |
| cells | about 100,000, at most 150,000 | 108,720 routed, fill and taps aside (layout figures' count) | 110,839 | `own-5`, `trim-own-4` |

Open items, each also in `signoff/pending` where a check judges it:

- One `make signoff` from a clean checkout, the requirements' sign-off
  run, has not run in one piece (see flow time below), and no release is
  made.
- Flow time. Detailed routing and each routed ECO round's route take 20
  to 23 GB, so two cannot run side by side on this 47 GB machine, and
  `make signoff` lets the routes take turns through a lock file. On the
  RTL of 8f0a1fe the two revisions' detailed routes and routed ECO rounds
  alone took about 7 h 40 min of such turns (`make-4`, `trim-make-4`), more
  than one working session holds, so `make signoff` cannot end in one
  session here; the layouts were built stage by stage with the build
  folder kept between sessions. What drives the router's memory is not
  found (`runs/droute-mem.rst`, `router-memory-1`).
- The trimmed revision's latest clk register at SS reads 400.0 ps
  against the project's 400 ps insertion bound (`trim-own-4`): it passes
  with no margin. Its setup slack at SS is +2.78 ps (`trim-signoff-5`).
- Hold buffers: 1,687 in `make-4`'s base layout (865 in the tree stage,
  715 on global routes, 107 in the routed ECO rounds) and 3,153 in
  `trim-make-4`'s trimmed layout (1,263, 1,563 and 327), where a balanced
  tree should need a few hundred. The trimmed layout's excess is on scan
  links: it keeps the base's chain order with its own placement and tree,
  so 9,689 scan links cross from one clock net to another against the
  base's 3,233, and 1,394 of them carry hold buffers against 413
  (`hold-buffers-3`); 1,456 in `eco-20` on the previous RTL
  (`hold-buffers-2`). The chains are stitched by location, and stitching
  them by clock leaf is not tried (`hold-buffers-1`).
- Throughput. At four banks the design accepts 1.27 to 1.33 ACK events a
  cycle, below the "about 1.5" of the requirements, since the deadline
  SRAM's single port is the limit (specification, Budgets; row
  `four-bank-throughput`). At eight banks, connections picked uniformly at
  random with one file request in eight give 1.980 to 1.985, below 1.99;
  the sign-off workload reads "connections spread evenly" as the banks taken
  in rotation (2.000), and uniform picking at the plan's one request in 32
  gives 1.992 to 1.993 (`workload-1`).
- A due deadline stays due only while the sweep lags `time_us` by less than
  2^20 ticks (16.8 s), which `time_us` at real rate keeps to a few ticks
  (interface, Ports).
- The setup paths with the least slack end at clock gate enables, whose
  clock pins stand a stage above the registers that the balance aligns.
- The routed ECO's first round routes every net again, which moves paths
  and slews that its repairs had met; the second round routes its changed
  nets, at most 20 iterations a try (`trim-make-2`, `trim-make-3`).
- The flow's own extraction and sign-off differ at output ports: the
  trimmed revision's `cmd_rsp_conn[5]` read -3.7 ps after the routed ECO
  (`trim-make-3`) and +4.2 ps in `trim-signoff-3`, since sign-off sets the
  port budgets' reference register on its own extraction.
- The sweep of a crowded slot meets its budget of 10 cycles a step
  (specification, Budgets), not the plan's 5 cycles a step.
- `cmd_rsp_status` is unknown after reset until the first response. It is
  response data read only with `cmd_rsp_valid`, so the four-state reset check
  leaves it out.
- The bench's twelve runs take 46 to 60 s in all against the tool's 40 s
  budget, which it reports as a note (60 s in `signoff-13`; 90 s in
  `function-11`, beside other bench builds; the bench check took 154 s at 4
  jobs in `function-12`, its build included).
- The cases that `queue_full` gained in e14fac2 have not run on the
  synthesized or routed netlists; the gate-level runs of `signoff-13` and
  `trim-signoff-5` took the bench before them.
- Flow time on the RTL of 8f0a1fe at 8 threads: the base's `make-4` took
  about 4 h 35 min from synthesis to views (detailed route 70 min, first
  routed ECO round 73 min), and `signoff-13` 1 h 29 min at 6 jobs; the
  trimmed revision's `trim-make-4` took about 7 h 35 min of stages from
  floorplan to views (detailed route 93 min, routed ECO rounds 107 min
  each, the second routing its changed nets twice), and `trim-signoff-5`
  1 h 1 min at 8 jobs.
- The input ports' lists and hold-margin procedure are written twice, in
  `grepair.tcl` and `eco.tcl`; folding them waits for a change that reruns
  both revisions' repairs anyway.

## Building

You need the machine's sign-off tool `signoff` on the PATH, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys (`sby`) with Yices, KLayout and Python 3. The ASAP7 views come from the flow's
platform folder; nothing of the kit is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): reference model, bench, coverage and mutants, the formal proof of the multicycle path, the dispatch faults, then synthesis, floorplan, power grid, placement without the timing-driven passes, the floorplan check and an early sign-off run |
| `make model` | model self-test, vector check, throughput table |
| `make bench` | `signoff run` of the bench alone |
| `make formal` | the proof (sby, k-induction) that the command unit never loads its answer on the edge after its connection register changes, which the functional SDC's only multicycle path rests on, at eight and at four banks, and the same proof failing on two copies of the unit that break it |
| `make faults` | four copies of the RTL, each with a one-line fault of the dispatch, each building the bench, whose `queue_full` run must fail with the line of the case that catches that fault (`build/faults`) |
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
