# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the base revision's routed design of `make-1`, the flow of
40a2cf4 run by `make finish` from an empty build folder (its second routed
ECO round, `eco-15`), judged by `signoff-8`, as written by
`flow/scripts/finish.tcl` without supply nets and fill and scaled down as
`make picture` does: the 16 bank SRAMs in one row and the wheel's two SRAMs
in the centre gap.
`runs/place.png` shows the placed design of `place-10` (`make-1`), `runs/trim-place.png`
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

**Base revision.** The build folder of every earlier layout was lost with
its machine, and the base was built again by `make finish` from an empty
build folder on the flow of 40a2cf4 (`make-1`, `runs/make-1.rst`): 3 h 8
min from synthesis to GDS at 8 threads. Its whole sign-off run, `signoff-8`
(`runs/signoff-8.rst`), ended in SIGNOFF FAIL with 25 checks passed, among
them setup (+0.65 ps, both modes, every corner), clocks (port skew and
clock-pin slew), DRC, LVS, IR drop, the register and macro comparison
against the RTL, gate-level simulation, mutants and power (87.5 mW). It
failed on hold by 0.68 ps at FF on two input-port endpoints, on 13 pins over
the slew limit at FF (up to 0.338 ns, open), and in `routing` only on a
pending row of the earlier layout that had nothing under it; every routing
rule passed. Its own checks all pass: scan shift (16 chains, 19,900 flops),
four-state reset, and the layout figures, among them register insertion
338.6 to 379.0 ps and skew 40.3 ps at SS, SRAM skew 29.0 ps and clock-pin
slew 58.3 ps at TT, where `eco-12` had failed insertion (424.4 ps) and
clock-pin slew (64.1 ps): the routed ECO now turns the trunk into SLVT cells
of the same size once the latest register passes 390 ps (`eco-13`,
`runs/eco-13.rst`, whose layout was lost before it was judged).

Both misses have causes read on the layout (`runs/signoff-8.rst`): the
routed ECO picked the port budgets' reference register before it read the
extracted parasitics and gave the input ports no hold margin; and the
second ECO round, whose route of the changed nets stopped on DRT-1231,
routed every net again and moved a scan-enable net of 56 loads back over
the slew limit. b2383c1 answers both: the ECO picks the reference on the
extracted routes and repairs the inputs with 10 ps of margin, and on
DRT-1231 it routes the stopped pin's net again on its own guides with the
changed nets. Its second round, run by hand on `make-1`'s first round
(`eco-16`, `runs/eco-16.rst`), routed only its changed nets and the stopped
pin's net, to 0 violations and 0 slew pins; but the router left two scan
nets that it was not asked to route without any wire, with its own count
at 0. Its sign-off run, `signoff-9` (`runs/signoff-9.rst`), passed
electrical (no slew pin) and hold at the inputs, and failed on those two
opens (lvs, routing, parasitics), on hold over them (-11.5 ps) and on setup
by 0.35 ps at a queue entry gate. 6d96008 stops the ECO on a net without a
wire and routes it again with the changed nets, with a check that fails on
`eco-16`'s database and passes on its input, and def510d gives the ECO's
setup repair 5 ps of margin. That round on the same input (`eco-17`,
`runs/eco-17.rst`) routed the stopped pin's net and then the two unwired
nets again with its changed nets and ended with every net wired, setup +7.4
ps, hold +4.3 ps and 0 slew pins on the flow's own extraction; its finishing
stage and sign-off run had not ended when these figures were written.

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
stage, so it was built again by `make` on `make-1`'s chains, beside the
base: after the repairs on global routes setup -21.8 ps and hold +5.0 ps,
its registers at 356.5 to 390.5 ps on global routes (`trim-route-6`); its
detailed route left 30 violations after 20 iterations, 23 of them shorts on
M6 in one spot about 195 um from the west edge and 45 to 52 um up
(`trim-droute-2`). Its routed ECO rounds, which route every net again in the
first round, have not run on it.

`runs/signoff.csv` holds the figures of `signoff-9` (the layout of
`eco-16`, with two open nets), the last run with `--record`. The block is flat, so its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `signoff-2` bench, a52d2c8 |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `signoff-2` bench, a52d2c8 |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `signoff-2` bench, a52d2c8 |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | base +0.65 ps; trimmed -24.8 ps, 12 endpoints, and -24.2 ps at 3 outputs (open) | `signoff-8` on `make-1`, 40a2cf4; `trim-signoff-1`, 2998dd8 |
| routed hold, func and shift | met | base -0.68 ps at FF on 2 input ports (open); met at every corner in the trimmed revision | `signoff-8`, 40a2cf4; `trim-signoff-1`, 2998dd8 |
| port skew, clock-pin slew at TT (sign-off) | 62.5 ps, 60 ps | pass on `make-1` and `trim-eco-1` | `signoff-8`; `trim-signoff-1` |
| slew, capacitance, fanout | Liberty and SDC limits | base 13 pins over 0.32 ns at FF, up to 0.338 ns (open; 0 on the flow's count in `eco-16`, a layout with two unwired nets); trimmed 98 pins, up to 0.763 ns (open) | `signoff-8` on `make-1`; `trim-signoff-1` |
| DRC, LVS, IR drop | clean, clean, 2% a rail | clean, clean, pass (base and trimmed); every routing rule passes on the base | `signoff-8`; `trim-signoff-1` |
| power | reported | 87.5 mW (base), 87.4 mW (trimmed) at TT on the workload | `signoff-8`; `trim-signoff-1` |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | `make-1`: 338.6 to 379.0 ps, 40.3 ps; `trim-eco-1`: 352.0 to 409.0 ps (open), 57.0 ps | `make own-checks` on `make-1`, 40a2cf4; `make layout-figures`, 2998dd8 |
| SRAM clock skew at SS (project's check) | 60 ps | `make-1` 29.0 ps; `trim-eco-1` 157.0 ps (open, tree built before the SRAM window) | `make own-checks`, 40a2cf4; 2998dd8 |
| clock-pin slew at TT (project's check) | 60 ps | `make-1` 58.3 ps; `trim-eco-1` 57.7 ps | `make own-checks`, 40a2cf4; 2998dd8 |
| pins of the trimmed revision against the base | north, east, west unchanged; south in order and spacing | pass | `pins-3` (`eco-11` against `trim-eco-1`), 2998dd8 |
| hold buffers | a few hundred | base `make-1`: 618 after the tree, 701 on global routes and 8 in its ECO rounds (1,327; open) | `cts-16`, `grepair-12`, `eco-14`, `eco-15` |
| detailed routing | clean | 0 violations in every routed run; base 28 min of routing at 8 threads, 22.4 GB | `droute-7`, 40a2cf4 |
| SLVT share | at most 32% of cells | 4.96% (base, `make-1`), 4.81% (trimmed) | `make own-checks`, 40a2cf4; 2998dd8 |
| utilization, base outline | 50% | 49.86% from the netlist, 52.10% with taps | `make-1` layout figures, 40a2cf4 |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `signoff-2`, a52d2c8 |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um | `trim-eco-1` layout figures, 2998dd8 |
| cells | about 100,000, at most 150,000 | 108,635 cells routed, fill and taps aside (layout figures' count) | `make-1`, 40a2cf4 |

Open items, each also in `signoff/pending` where a check judges it:

- Base sign-off. `make-1` misses hold by 0.68 ps at two input ports and
  keeps 13 slew pins at FF (`signoff-8`). The routed ECO of 6d96008, which
  answers both, has made one layout so far, by hand on `make-1`'s first
  round (`eco-17`: setup +7.4 ps, hold +4.3 ps, 0 slew pins on the flow's
  extraction), which no sign-off run has judged. `make signoff` from a clean checkout has not been
  run in one piece: `make-1` ran `make finish`, then the sign-off run and
  `make own-checks` by their commands.
- Hold buffers: 1,327 in `make-1`, where a balanced tree should need a few
  hundred; most come in the tree stage (618) and on global routes (701).
- Flow time. At 8 threads the base takes 3 h 8 min from synthesis to GDS
  and its sign-off run 46 min (`make-1`, `signoff-8`), so both revisions
  one after the other take about 8 h. Detailed routing and each routed ECO
  round's route take 20 to 23 GB each, so two of them cannot run side by
  side on this 47 GB machine. What drives the router's memory is not found
  (`runs/droute-mem.rst`).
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
  (`FLOW_ECO_ROUTE=all`); the whole route moves paths and slews that its
  repairs had met (`trim-eco-1`: +0.7 ps on the ECO's estimate, -27.2 ps
  once routed; `make-1`: 11 slew pins after it). The second round routes
  its changed nets alone, and on DRT-1231 or a net left without a wire it
  adds those nets and tries again, up to three times, before it routes
  every net.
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
