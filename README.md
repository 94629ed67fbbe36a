# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the routed design of run `droute-4` (RTL of 0f10588, stage
scripts of 240f34a less the clock layer range), judged by `signoff-4`, as
written by `flow/scripts/finish.tcl` without supply nets and fill and scaled
down as `make picture` does: the 16 bank SRAMs in one row and the wheel's two
SRAMs in the centre gap. `runs/place.png` shows the placed design of
`place-9`, `runs/trim-place.png` the placed trimmed revision (`trim-place-3`).

## Status

RTL freeze is declared at the design of commit 0f10588: the clock gates are
RTL instances of `pto_clock_gate`, the waiting sweep resumes, `PENDING_SETS`
counts every request, and every register of the RTL survives synthesis under
its own name. Later RTL changes need a reason from a report, a review or a
failing test. The outline figures of both revisions come from its
scan-inserted netlist (specification, Floorplan, Outline at RTL freeze).

Nothing is signed off. The last whole sign-off run, `signoff-4`, judged the
routed GDS of `droute-4` (`runs/signoff-4.rst`) and ended in SIGNOFF OPEN:
27 checks passed, among them DRC, LVS, IR drop, crossings, clocks (port skew
and clock-pin slew), structure, routing, the register and macro comparison
against the RTL, gate-level simulation and mutants. Two stay open, each
under its row in `signoff/pending`:

- slack: setup by 10.2 ps at SS on 11 endpoints, where 87.5 ps of clock skew
  goes against one path family, and hold by 1.2 ps at FF on 5 endpoints;
- electrical: 67 pins at SS over the 0.32 ns slew limit, up to 0.382 ns, 43
  of them on the scan enable's nets (685 pins up to 0.747 ns in `signoff-3`,
  before the repairs on global routes ran with `scan_en` free).

`runs/signoff.csv` still holds the figures of `signoff-3` (the last run with
`--record`), on the layout of `droute-3`: setup -3.8 ps, hold -4.3 ps.

The project's own scan shift and four-state reset checks pass on the layout
of `signoff-4`; the layout figures fail on the clock tree (below). The
hand-off views were built for the layout of `signoff-2`
(`runs/signoff-2.rst`), not yet for `signoff-4`'s. The block is flat, so its
sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `signoff-2` bench, a52d2c8 |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `signoff-2` bench, a52d2c8 |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `signoff-2` bench, a52d2c8 |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | -10.2 ps, 11 endpoints (open; -3.8 ps in `signoff-3`) | `signoff-4`, 240f34a |
| routed hold, func and shift | met | -1.2 ps FF, 5 endpoints (open) | `signoff-4`, 240f34a |
| port skew, clock-pin slew at TT (sign-off) | 62.5 ps, 60 ps | pass | `signoff-4`, 240f34a |
| slew, capacitance, fanout | Liberty and SDC limits | 67 pins over 0.32 ns at SS, up to 0.382 ns, 43 on the `scan_en` nets (open) | `signoff-4`, 240f34a |
| DRC, LVS, IR drop | clean, clean, 2% a rail | clean (123 of 612 windows), clean, 1.58% on VDD | `signoff-4`, 240f34a |
| power | reported | 86.1 mW at TT on the workload | `signoff-4`, 240f34a |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | 397.0 to 490.2 ps, 93.2 ps (open) | `signoff-4` layout, `make own-checks`, 240f34a |
| the same, tree balanced on its global routes (project's check) | 400 ps, 60 ps | 446.0 to 485.2 ps (open), 39.2 ps | `droute-5`, `make layout-figures`, 240f34a |
| SRAM clock skew at SS, tree slew at TT (project's check) | 60 ps, 60 ps | 128.1 ps; 211.3 ps (open); 99.6 ps and 68.4 ps on `droute-5` | `signoff-4` layout and `droute-5`, 240f34a |
| hold buffers | a few hundred | 887 after the tree, 4,332 in all after the repairs on global routes (open) | `cts-12`, `grepair-8`, 240f34a |
| detailed routing | clean | 0 violations, 1 h 12 min, 23.3 GB | `droute-4`, 240f34a |
| SLVT share | at most 32% of cells | 4.93% | `signoff-4` layout, 240f34a |
| utilization, base outline | 50% | 49.86% from the netlist, 52.2% with taps | `signoff-2` layout, 07524e8 |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `signoff-2`, a52d2c8 |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um | floorplan of the trim, 884e546 |
| cells | about 100,000, at most 150,000 | 109,971 logic cells routed | `signoff-2`, a52d2c8 |

Open items, each also in `signoff/pending` where a check judges it:

- The clock tree. About 100 ps of skew appears between the placement
  estimate that the tree stage balances against and the clock nets' routes,
  carried by a few long trunk nets (`runs/clock-route.rst`). The global-route
  stage now routes the clock nets above the leaves on M6 and M7 and balances
  the registers again on their global routes: on the routed `droute-5` the
  `clk` register skew is 39.2 ps at SS (93.2 ps on `droute-4`) and the worst
  clock-pin slew at TT 68.4 ps (211.3 ps). Insertion stays at 446.0 to
  485.2 ps at SS against 400, since padding only adds delay, and the SRAM
  skew at 99.6 ps, since the SRAM branches are not balanced on the routes.
  The registers moved later against the SRAMs and clock gates there, so
  `droute-5` misses setup by 27.6 ps and hold by 16.9 ps on its own
  extraction; it was not judged by `signoff`. `signoff-4`'s layout has the
  tree balanced on the estimate, and its setup miss rides on that skew.
- The routed ECO stage. Its earlier 1.56 million routing violations came
  from extracting the database in the session that then routed it, which
  strips the router's patch shapes (`runs/eco-8.rst`); extraction now runs
  in a session of its own, and the ECO's route met 119 to 232 violations in
  its first iteration and 43 in its second. No ECO has yet routed to the
  end: `eco-8` was killed by the out-of-memory handler when two ECO routes
  and CI ran together, and `eco-9` stopped in its third iteration on a pin
  of an unchanged flop without an access point (DRT-1231), whose net keeps
  its wire; taking such nets' wires off too is the next step. `eco-8`'s
  setup repair found nothing to size against the skew-borne miss. The
  finishing stage takes the detailed route without the ECO.
- The scan enable's nets are now repaired with `scan_en` free on global
  routes; 43 of their pins, and 24 other pins beside them in bank 6, still
  exceed the slew limit once routed (`signoff-4`), which the routed ECO
  repairs (6 buffers on 22 nets in `eco-8`).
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
- The bench's twelve runs take 55 to 57 s in all against the tool's 40 s
  budget, which it reports as a note.
- The trimmed revision (`ganymede_pto_trim`) has been placed with the base's
  chains, its SRAM row now centred in the trimmed core, and its own clock
  tree built (`runs/trim-place-3.rst`). With the base's layer adjustments
  its global route left 731 overflows, nearly all horizontal, in the tiles
  beside the centre gap; with 20% in place of 30% held back on M4 and M6 it
  ends without overflow (`trim-route-1`, 1,516,706 um, 12.5% more wire than
  the base). On those routes one branch of its clock tree arrives 280 ps
  after the earliest, and the balance on global routes, which has no bound,
  padded the whole tree up to it (insertion 731 ps at SS); that branch's
  route has to be mended first. It has not been repaired on global routes
  or routed in detail,
  and has no views or sign-off run yet; the pin comparison has run only on
  placed databases (`runs/pins-1.rst`).
- `make signoff` from a clean checkout has not been run in one piece on the
  current scripts: the layouts of `signoff-2` and `signoff-4` were built
  stage by stage in folders of their own from the committed scripts named
  in their records, and the stage checksums of `build/flow` do not cover
  them.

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
| `make formal` | the proof (sby, k-induction) that the command unit never loads its answer on the edge after its connection register changes, which the functional SDC's only multicycle path rests on, and the same proof failing on a copy of the unit that breaks it |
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
| `formal/` | the property and sby script of the multicycle path's proof |
| `tests/cases/` | test inputs written here (generated vectors) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis settings and the stages from floorplan to views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `runs/` | run table, run records, layout picture |
