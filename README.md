# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros. A trimmed revision,
`ganymede_pto_trim`, is the same netlist in an outline less the south strip.

![Placed design](runs/place.png)

The picture is the base revision's placed design of `make-4` on the RTL of
8f0a1fe (`build/flow/place.png` scaled as `make picture` does): the 16 bank
SRAMs in one row and the wheel's two SRAMs in the centre gap. The routed
pictures `runs/final.png` (`eco-20`) and `runs/trim-final.png`
(`trim-make-3`), and `runs/trim-place.png` (`trim-place-4`), show the
layouts of the previous RTL (0f10588), which this RTL supersedes.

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
(`function-9`, tree 3540f7c).

**Layout and sign-off.** Neither revision is signed off on the RTL of
8f0a1fe, and release 1.0 is not made. `make-4` (`runs/make-4.rst`) builds
the base revision from that RTL's scan-inserted netlist with `make` at 8
threads, and is in progress: its placement has +45.0 ps of setup slack
before the tree (102,906 cells, 19,923 scan flops, 4.9% SLVT) and passes the
floorplan check. The trimmed revision has not been laid out on this RTL.

The previous RTL (0f10588) was signed off in both revisions on layouts that
this RTL supersedes: `signoff-12` (base, `make`'s layout, flow d7e9a24) and
`trim-signoff-3` and `trim-signoff-4` (trimmed, `trim-make-3`, flow
3ab8656), both SIGNOFF PASS with their own checks passing but for the
trimmed revision's ring_clk slew at one tree pin. Their figures stay in
`runs/signoff.csv` until the new layouts are recorded, and the table below
gives them as figures of that RTL.

Figures of the current RTL and bench, each with the commit that its run
took:

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks, sign-off workload | at least 1.99 | 2.000 (seeds 1 to 3) | `workload-1`, ffe1a0f; bench of `function-8` |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 to 1.287 (sign-off workload), 1.313 to 1.329 (uniform, one request in 32; open) | `workload-1`, ffe1a0f; 1.274 by `make bench4` on 8f0a1fe |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-9` bench, 8f0a1fe |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `function-9` bench, 8f0a1fe |
| command with an ACK of its connection against a full bank queue | answered | 40 to 44 cycles after acceptance (bound 258) | `tests-2`, ffe1a0f and 8f0a1fe |
| load of a deadline 2^21 - 1 ticks past | reported when the next tick begins | 28 cycles into the next tick; the tick after for a load accepted in the last 12 cycles of a tick | `tests-2`, ffe1a0f and 8f0a1fe |
| answer multicycle path | proven where it is used | proven at eight and four banks | `formal-1`, 8f0a1fe |
| line and branch coverage | 90% | 100% of lines and branches | `function-9`, 8f0a1fe |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-9`, 8f0a1fe |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-9`, 8f0a1fe |
| cells of the synthesized netlist | about 100,000, at most 150,000 | 103,669 | `make-4`, 8f0a1fe |

Layout figures of the previous RTL (0f10588), whose layouts this RTL
supersedes (`runs/signoff.csv` holds the figures of `signoff-11` and
`trim-signoff-3`; the block is flat, so its sign-off timing is its flat
timing):

| target | specification | measured | run, commit |
|---|---|---|---|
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

- Both revisions on the RTL of 8f0a1fe: layout, sign-off, own checks, pin
  comparison and release 1.0 (`make-4` in progress).
- Flow time. At 8 threads the base took 3 h 8 min from synthesis to GDS
  (`make-1`) and 1 h 5 min for views, sign-off and own checks at 4 jobs
  (`signoff-12`); the trimmed revision takes about as long. Detailed routing
  and each routed ECO round's route take 20 to 23 GB, so two cannot run side
  by side on this 47 GB machine, and `make signoff` lets the routes take
  turns through a lock file: about 6.5 h for both revisions, more than one
  working session holds, so the build folder must survive between sessions
  or the revisions be built in separate ones. What drives the router's
  memory is not found (`runs/droute-mem.rst`, `router-memory-1`).
- The trimmed revision's ring_clk clock-pin slew: 65.0 ps at TT against
  60 ps at one branch buffer's input on `trim-make-3` (row
  `trim-layout-figures`). Since de65f60 the tree's repeaters stand at most
  70 um apart, not 90; no trimmed layout has been built with it yet.
- Hold buffers: 1,456 in `eco-20` (618 in the tree stage, 701 on global
  routes, 137 in the routed ECO rounds; `hold-buffers-2`), where a balanced
  tree should need a few hundred; the tree stage of `make-4` inserted 767 on
  8f0a1fe. The chains are stitched by location, and stitching them by clock
  leaf is not tried (`hold-buffers-1`).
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
- The bench's twelve runs take 46 to 56 s in all against the tool's 40 s
  budget, which it reports as a note.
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
