# Ganymede-PTO

Ganymede-PTO is the QUIC loss-detection timer engine of an 800G SmartNIC. It
keeps the RFC 9002 RTT estimate and one loss or probe timer for each of 2,048
connections, takes two ACK events a cycle from the receive pipelines, and
reports each deadline to the retransmit scheduler when its 16 us tick comes.
It is one flat ASAP7 block, `ganymede_pto`, clocked at 800 MHz, with 16
`fakeram_256x64` and 2 `fakeram7_64x28` SRAM macros.

![Routed design](runs/final.png)

The picture is the routed design of run `eco-11` (the routed ECO of
`droute-4`, RTL of 0f10588, stage scripts of 240f34a less the clock layer
range up to detailed routing and `eco.tcl` of d232a66 with the whole-route
fallback), judged by `signoff-5`, as written by `flow/scripts/finish.tcl`
without supply nets and fill and scaled down as `make picture` does: the 16
bank SRAMs in one row and the wheel's two SRAMs in the centre gap.
`runs/place.png` shows the placed design of `place-9`, `runs/trim-place.png`
the placed trimmed revision (`trim-place-3`), and `runs/trim-final.png` the
trimmed revision routed in detail (`trim-droute-1`, stage scripts of
30c7de1), not judged by `signoff`:

![Routed trimmed revision](runs/trim-final.png)

## Status

RTL freeze is declared at the design of commit 0f10588: the clock gates are
RTL instances of `pto_clock_gate`, the waiting sweep resumes, `PENDING_SETS`
counts every request, and every register of the RTL survives synthesis under
its own name. Later RTL changes need a reason from a report, a review or a
failing test. The outline figures of both revisions come from its
scan-inserted netlist (specification, Floorplan, Outline at RTL freeze).

Nothing is signed off. The last whole sign-off run, `signoff-5`, judged the
routed GDS of `eco-11` (`runs/signoff-5.rst`) and ended in SIGNOFF FAIL: 27 checks passed, among them DRC, LVS, IR drop,
crossings, clocks (port skew and clock-pin slew), structure, routing, the
register and macro comparison against the RTL, gate-level simulation and
mutants. It failed on slack only because the pending row for hold had
nothing left under it (hold is met), and that row is now removed. Two checks
stay open, each under its row in `signoff/pending`:

- slack: setup by 1.4 ps at SS on one endpoint (`u_wheel.op_conn[2][1]`
  into `u_wheel.wx_valid[0]`), which the ECO's whole route moved there; the
  11 endpoints of the `conn_q[2]` family (-10.2 ps in `signoff-4`) are met
  since the ECO delayed their capture gate's clock by one pad, and hold is
  met in both modes at every corner;
- electrical: 88 pins at SS over the 0.32 ns slew limit, up to 0.367 ns, on
  the scan enable's high-fanout nets and long signal nets around bank 6
  (67 pins in `signoff-4`).

`runs/signoff.csv` still holds the figures of `signoff-3`, the last run with
`--record`.

The project's own checks on the same layout: scan shift (16 chains, 19,900 flops) and
four-state reset pass; the layout figures fail on the clock tree (below). The hand-off views
were built for the layout of `signoff-2` (`runs/signoff-2.rst`), not yet for
`signoff-5`'s. The block is flat, so its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `signoff-2` bench, a52d2c8 |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `signoff-2` bench, a52d2c8 |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `signoff-2` bench, a52d2c8 |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| routed setup, func, SS, 5% OCV, 10% SRAM derate, 40 ps | met | -1.4 ps, 1 endpoint (open; -10.2 ps in `signoff-4`) | `signoff-5`, d232a66 |
| routed hold, func and shift | met | met at every corner (-1.2 ps in `signoff-4`) | `signoff-5`, d232a66 |
| port skew, clock-pin slew at TT (sign-off) | 62.5 ps, 60 ps | pass | `signoff-5`, d232a66 |
| slew, capacitance, fanout | Liberty and SDC limits | 88 pins over 0.32 ns at SS, up to 0.367 ns (open) | `signoff-5`, d232a66 |
| DRC, LVS, IR drop | clean, clean, 2% a rail | clean (123 of 612 windows), clean, 1.58% on VDD | `signoff-5`, d232a66 |
| power | reported | 86.1 mW at TT on the workload | `signoff-5`, d232a66 |
| register insertion and skew at SS, `clk` (project's check) | 400 ps, 60 ps | 396.1 to 489.0 ps, 92.9 ps (open) | `signoff-5` layout, `make own-checks`, d232a66 |
| the same, tree balanced on its global routes (project's check) | 400 ps, 60 ps | 446.0 to 485.2 ps (open), 39.2 ps | `droute-5`, `make layout-figures`, 240f34a |
| the same, trimmed revision routed, tree split at the SRAM row, resistance-aware layers (project's check) | 400 ps, 60 ps | 351.6 to 399.3 ps, 47.7 ps; clock-pin slew 58.0 ps at TT; SRAM skew 156.9 ps (open) | `trim-droute-1`, `make layout-figures`, 30c7de1 |
| routed setup and hold, trimmed revision (own extraction, not sign-off) | met | -58.4 ps (419 endpoints), -21.2 ps (62 endpoints) (open) | `trim-droute-1`, 30c7de1 |
| pins of the trimmed revision against the base | north, east, west unchanged; south in order and spacing | pass on both final databases | `pins-2`, 30c7de1 |
| SRAM clock skew at SS, tree slew at TT (project's check) | 60 ps, 60 ps | 129.2 ps; 209.5 ps, `ring_clk` 82.2 ps at 3 pins (open) | `signoff-5` layout, d232a66 |
| hold buffers | a few hundred | 887 after the tree, 4,332 in all after the repairs on global routes, 88 more in the ECO (open) | `cts-12`, `grepair-8`, `eco-11` |
| detailed routing | clean | 0 violations; the ECO's whole route 55 min at 8 threads, 23.1 GB | `eco-11`, d232a66 |
| SLVT share | at most 32% of cells | 4.93% | `signoff-5` layout, d232a66 |
| utilization, base outline | 50% | 49.86% from the netlist, 52.2% with taps | `signoff-2` layout, 07524e8 |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `signoff-2`, a52d2c8 |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um | floorplan of the trim, 884e546 |
| cells | about 100,000, at most 150,000 | 109,971 logic cells routed | `signoff-2`, a52d2c8 |

Open items, each also in `signoff/pending` where a check judges it:

- Slew on the routed base. The scan enable reaches bank 6's clock gates and
  scan flops through BUFx24 buffers with 36 to 83 loads each over 60 to 132
  um, and a few long signal nets there are driven by BUFx3 to BUFx6f cells;
  their routed slew exceeds the limit although the repairs on global routes
  met it. The routed ECO's repair buffered 22 nets on their placement
  estimate and left the count unchanged (`runs/eco-10.rst`). It needs a
  margin on slew in the repairs before routing and a fanout bound on the
  scan enable's tree, which means a new routed layout.
- The clock tree of the signed layout. `eco-11` keeps the tree of `cts-12`,
  balanced on the placement estimate, so its layout figures fail on
  insertion, skew and SRAM skew. Two causes were found and fixed in the
  scripts since: the tree's nets ran along the SRAM row, where only M6 is
  free for them, and detoured (now every level splits at the row's middle,
  `runs/trim-route-2.rst`), and the long nets' layers were chosen without
  their resistance (now `-resistance_aware` in the trimmed revision). The
  trimmed revision, routed with both, has 47.7 ps of register skew and 351.6
  to 399.3 ps of insertion at SS (`trim-droute-1`). The base revision has
  not yet been built again with either change.
- The routed ECO stage now routes to the end: when the route of the changed
  nets stops on DRT-1231 (a pin of an unchanged flop without an access
  point, in both ECOs that reached the third iteration), it routes every net
  again on the kept guides (`eco-11`, 0 violations). The incremental global
  router gave no route to such a pin's net in a session that had not routed
  the whole design, so the narrower remedy of `signoff help closing` could
  not be used (`runs/eco-10.rst`). `make finish` now takes the ECO's
  database.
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
- The trimmed revision (`ganymede_pto_trim`): its tree, split at the SRAM
  row, and its global route with resistance-aware layers end within 2.1 ps
  of setup and with hold met after the repairs on global routes
  (`trim-route-4`, `runs/trim-route-2.rst`). Routed in detail with 0
  violations (`trim-droute-1`), it is the first layout of the project whose
  register insertion (351.6 to 399.3 ps at SS), register skew (47.7 ps) and
  clock-pin slew (58.0 ps at TT) meet the plan's bars; its SRAM skew (156.9
  ps) does not. On its own extraction it misses setup by 58.4 ps (419
  endpoints, the worst at a clock gate's enable, whose clock pin stands one
  stage above the registers the balance aligns) and hold by 21.2 ps (62
  endpoints, the worst from `scan_in[0]`), with 441 slew pins. It has had
  no routed ECO, no `signoff run` and no views yet. The pin comparison on
  both final databases passes (`runs/pins-2.rst`).
- `make signoff` from a clean checkout has not been run in one piece on the
  current scripts: the layouts of `signoff-4` and `signoff-5` were built
  stage by stage in folders of their own from the committed scripts named
  in their records, and the stage checksums of `build/flow` do not cover
  them. The base's layout of `signoff-5` predates the tree split and the
  bounded balance, which `make` would now apply.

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
| `make cts`, `make groute`, `make grepair`, `make droute`, `make eco` | clock tree, global routing, repairs on global-route parasitics, fill and detailed routing, repairs on the routed database with a detailed route of the changed nets (of every net once that stops on DRT-1231; `FLOW_ECO_ROUTE=all` at once) |
| `make finish` | fill, final database, netlists, SDC and GDS, from the routed ECO's database |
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
