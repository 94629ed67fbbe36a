# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the base revision's routed design of run `eco-12` (the
routed ECO of `droute-6`, on the tree of `cts-15`, stage scripts of 9383fbb
up to detailed routing and `eco.tcl` of 2998dd8), not yet judged by a whole
`signoff run`, as written by `flow/scripts/finish.tcl` without supply nets
and fill and scaled down as `make picture` does: the 16 bank SRAMs in one
row and the wheel's two SRAMs in the centre gap.
`runs/place.png` shows the placed design of `place-9`, `runs/trim-place.png`
the placed trimmed revision (`trim-place-3`), and `runs/trim-final.png` the
trimmed revision after its routed ECO (`trim-eco-1` on `trim-droute-1`,
stage scripts of 30c7de1 and `eco.tcl` of bb02b8f), judged by
`trim-signoff-1`:

![Routed trimmed revision](runs/trim-final.png)

## Status

RTL freeze is declared at the design of commit 0f10588: the clock gates are
RTL instances of `pto_clock_gate`, the waiting sweep resumes, `PENDING_SETS`
counts every request, and every register of the RTL survives synthesis under
its own name. Later RTL changes need a reason from a report, a review or a
failing test. The outline figures of both revisions come from its
scan-inserted netlist (specification, Floorplan, Outline at RTL freeze).

Nothing is signed off.

**Base revision.** The last whole sign-off run of `ganymede_pto`,
`signoff-7`, judged the routed ECO `eco-12` (`runs/signoff-7.rst`): SIGNOFF
FAIL, 26 checks passed, among them slack (setup +0.85 ps and hold +1.5 ps,
both modes, every corner), clocks (port skew and clock-pin slew), DRC, LVS,
IR drop, the register and macro comparison against the RTL, gate-level
simulation and mutants. It failed on one M3 corner spacing that the detailed
router's own count had left at 0 (`routing`), and 27 pins at SS stay over
the 0.32 ns slew limit, up to 0.398 ns (`electrical`, open). Its layout
figures pass register skew (42.3 ps at SS), SRAM skew (27.6 ps) and
utilization (49.86%), and fail insertion (382.1 to 424.4 ps at SS) and, at
one trunk buffer's input, clock-pin slew (64.1 ps at TT). Its scan shift
(16 chains, 19,900 flops) and four-state reset checks pass.

A second routed ECO round on it, `eco-13` (`runs/eco-13.rst`), turned the
trunk's 61 buffers into SLVT cells (latest register 424.4 to 386.7 ps at SS),
the slow trunk buffer into a BUFx12 SLVT, split the slew nets on their
routed slews and routed the two nets of the corner spacing again: setup
+11.1 ps, hold +4.6 ps and 0 slew pins on the flow's own extraction. Its
build folder was lost with its machine before the finishing stage, so no
sign-off run, layout figure or picture judged it. The base is now being
built again from a clean checkout with `make`, whose first ECO round takes
the trunk and slew steps of `eco-13`, and whose second round routes again
what the first left; no stage of that build is recorded yet.

**Trimmed revision.** `ganymede_pto_trim` had its first whole sign-off run,
`trim-signoff-1`, on the routed ECO of `trim-droute-1` (`trim-eco-1`,
`runs/trim-eco-1.rst`): SIGNOFF FAIL, 27 checks passed, among them the
`[frozen]` comparison of its logic with the base's final netlist,
equivalence, LVS, DRC, IR drop, clocks, gate-level simulation and mutants;
hold is met. It failed on setup (-24.8 ps, 12 endpoints, the worst at the
wheel's pending-set work gate's enable), on output setup (-24.2 ps at
`cmd_rsp_conn[3]` and two more ports), on slew (98 pins at SS up to 0.763
ns, on nets that run along the SRAM row from channel to channel), and on
`record`, since `runs/signoff.csv` has no row for it yet. Its misses now
have rows in `signoff/pending`. Its scan shift and four-state reset checks
pass; its layout figures fail on insertion (409.0 ps at SS, after the ECO's
clock pads, which are now bounded at 390 ps) and SRAM skew (157.0 ps, a tree
built before the SRAM window). Its hand-off views were built from that
layout (`runs/trim-eco-1.rst`); the pin comparison against `eco-11` passes.
The trimmed revision copies the base's scan chains from the base's tree
stage, so it is to be built again from `cts-15`'s chains for the new base;
that build reached the repairs on global routes with setup -1.2 ps, hold
met and its registers at 354.4 to 386.5 ps (`trim-route-5`), and has not
been routed in detail.

`runs/signoff.csv` holds the figures of `signoff-7`, the last run with
`--record`. The block is flat, so its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `signoff-2` bench, a52d2c8 |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `signoff-2` bench, a52d2c8 |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `signoff-2` bench, a52d2c8 |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | base +0.85 ps; trimmed -24.8 ps, 12 endpoints, and -24.2 ps at 3 outputs (open) | `signoff-7` on `eco-12`, 2998dd8; `trim-signoff-1`, 2998dd8 |
| routed hold, func and shift | met | base +1.5 ps; met at every corner in the trimmed revision | `signoff-7`; `trim-signoff-1`, 2998dd8 |
| port skew, clock-pin slew at TT (sign-off) | 62.5 ps, 60 ps | pass on `eco-12` and `trim-eco-1` | `signoff-7`; `trim-signoff-1` |
| slew, capacitance, fanout | Liberty and SDC limits | base 27 pins over 0.32 ns at SS, up to 0.398 ns (open; 0 on the flow's count after `eco-13`, not judged); trimmed 98 pins, up to 0.763 ns (open) | `signoff-7` on `eco-12`; `trim-signoff-1` |
| DRC, LVS, IR drop | clean, clean, 2% a rail | base: DRC and LVS clean, IR pass, 1 M3 corner spacing in the routing check (open); trimmed: clean, clean, pass | `signoff-7`; `trim-signoff-1` |
| power | reported | 87.6 mW (base), 87.4 mW (trimmed) at TT on the workload | `signoff-7`; `trim-signoff-1` |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | `eco-12`: 382.1 to 424.4 ps (open), 42.3 ps; `trim-eco-1`: 352.0 to 409.0 ps (open), 57.0 ps; `eco-11`: 396.1 to 489.0 ps, 92.9 ps | `make layout-figures`, 2998dd8 |
| SRAM clock skew at SS (project's check) | 60 ps | `eco-12` 27.6 ps; `trim-eco-1` 157.0 ps (open, tree built before the SRAM window); `eco-11` 129.2 ps | `make layout-figures`, 2998dd8 |
| clock-pin slew at TT (project's check) | 60 ps | `eco-12` 64.1 ps at 1 pin (open); `trim-eco-1` 57.7 ps; `eco-11` 209.5 ps | `make layout-figures`, 2998dd8 |
| pins of the trimmed revision against the base | north, east, west unchanged; south in order and spacing | pass | `pins-3` (`eco-11` against `trim-eco-1`), 2998dd8 |
| hold buffers | a few hundred | base rebuilt: 642 after the tree, 1,400 before routing and 137 in its ECO (open); `eco-11`: 4,332 and 88 in its ECO | `cts-15`, `grepair-11`, `eco-12` |
| detailed routing | clean | 0 violations in every routed run; base 1 h 23 min at 8 threads, 23.1 GB | `droute-6`, 9383fbb |
| SLVT share | at most 32% of cells | 4.87% (base, `eco-12`), 4.81% (trimmed) | `make layout-figures`, 2998dd8 |
| utilization, base outline | 50% | 49.86% from the netlist, 52.17% with taps | `eco-12` layout figures, 2998dd8 |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `signoff-2`, a52d2c8 |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um | `trim-eco-1` layout figures, 2998dd8 |
| cells | about 100,000, at most 150,000 | 109,971 logic cells routed | `signoff-2`, a52d2c8 |

Open items, each also in `signoff/pending` where a check judges it:

- Base sign-off. `eco-12` fails the routing check on one M3 corner spacing
  and keeps 27 slew pins (`signoff-7`); `eco-13`, which addressed both and
  the insertion, was lost before it could be judged, and the clean rebuild
  with `make` has not reached its routed stages. `make signoff` from a clean
  checkout has not been run in one piece on the current scripts: the
  layouts so far were built stage by stage in folders of their own from the
  committed scripts named in their records.
- Flow time. Detailed routing (about 1 h 20 min at 8 threads) and the first
  ECO round's whole route (about 1 h 30 min) each take about 23 GB, so the
  two revisions cannot route side by side on this 47 GB machine, and a
  `make signoff` of both revisions takes well over six hours. What drives
  the router's memory is not found (`runs/droute-mem.rst`).
- Clock insertion. On the split tree the base's registers reach 390.7 to
  419.6 ps on global routes and 382.1 to 424.4 ps routed (`eco-12`), past
  the plan's 400 ps at SS; each round of pads raised the latest register,
  since a pad ahead of a tree cell changes the net above it. The routed ECO
  now speeds up the trunk instead (SLVT cells of the same size), which gave
  350.3 to 386.7 ps in `eco-13` on the flow's extraction, not yet judged by
  the layout figures.
- Slew along the SRAM row. In the trimmed revision the worst slew pins sit
  on nets of placement-stage repair buffers that run from channel to
  channel across SRAMs, where only M5 to M7 are free; the ECO's repair
  buffers them on placement estimates and their new nets detour the same
  way.
- Clock gate enables. The wheel's pending-set work gate's enable misses
  setup in both revisions (-48.5 ps on the base's global routes without
  resistance-aware layers, -24.8 ps in `trim-signoff-1`); the gate's clock
  pin stands a stage above the registers that the balance aligns. The
  routed ECO now delays such a gate's clock within the insertion bound.
- The routed ECO's first round routes every net again
  (`FLOW_ECO_ROUTE=all`), since a route of the changed nets alone stopped on
  DRT-1231 in both ECOs that tried it then; the whole route moves paths that
  its repairs had met (`trim-eco-1`: +0.7 ps on the ECO's estimate, -27.2 ps
  once routed). The second round routes the changed nets alone, which ended
  with 0 violations in `eco-13`.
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
- No release: neither revision signs off, so `signoff run --release` has not
  been run and release 1.0 is not made.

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
| `make cts`, `make groute`, `make grepair`, `make droute`, `make eco`, `make eco2` | clock tree, global routing, repairs on global-route parasitics, fill and detailed routing, then two rounds of repairs on the routed database: the first routes every net again, the second only the nets it changes (of every net if that stops on DRT-1231) |
| `make finish` | fill, final database, netlists, SDC and GDS, from the second routed ECO round's database |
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
