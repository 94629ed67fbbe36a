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
fill, scaled down as `make picture` does: the 16 bank SRAMs in one row and
the wheel's two SRAMs in the centre gap. It is the last routed layout; the
current RTL and scripts have been taken through global routing only.
`runs/place.png` shows the placed design of `place-9`, the current RTL and
scripts.

## Status

RTL freeze is declared at the design of commit 0f10588: the clock gates are
RTL instances of `pto_clock_gate`, the waiting sweep resumes, `PENDING_SETS`
counts every request, and every register of the RTL survives synthesis under
its own name. Later RTL changes need a reason from a report, a review or a
failing test. The outline figures of both revisions come from its
scan-inserted netlist (specification, Floorplan, Outline at RTL freeze).

Nothing is signed off. The last whole sign-off run, `signoff-1`, judged the
routed GDS of the first RTL freeze (c6d8445) and ended in SIGNOFF FAIL
(`runs/signoff-1.rst`). Since then the flow builds its own balanced clock
tree, places the cells over the whole core, gives every tied pin its own tie
cell and keeps every register's name through synthesis. The current RTL has
been run through global routing and its repairs with the scripts of 884e546,
and the clock tree of the current scripts through its repairs
(`runs/route-3.rst`); detailed routing, the routed ECO and a new sign-off run
are still to come, so the misses of `signoff-1` stay in `signoff/pending`
with their figures until a run measures them again. The block is flat, so
its sign-off timing is its flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| ACK events accepted per cycle, 8 banks | at least 1.99 | 2.000 | `function-6`, `+test=workload`, 86d0e5b |
| ACK events accepted per cycle, 4 banks | about 1.5 | 1.274 (open) | `make bench4`, `tests-1`, 01d9556 |
| already-due deadline to `exp_valid` | 10 cycles (from the 12-cycle bound) | 10 cycles | `function-6`, `+test=latency`, 86d0e5b |
| crowded slot of 2,048 entries swept under full ACK load | within the sweep budget (18,004 cycles in that run) | 15,646 cycles | `function-6`, `+test=crowd`, 86d0e5b |
| line and branch coverage | 90% | 100% of lines and branches | `function-6`, 86d0e5b |
| mutants, all modules | 26 of 30 | 30 of 30 | `function-6`, 86d0e5b |
| mutants, control logic | 14 of 20 | 20 of 20 | `function-6`, 86d0e5b |
| placed setup at SS, 5% OCV, 10% SRAM derate, 40 ps | WNS within 5% of the period | +21.1 ps, TNS 0 | `place-9`, 86d0e5b |
| clock skew and insertion at SS, registers of `clk` | 60 ps, 400 ps | 378.8 to 406.4 ps, within 27.6 ps, 406 ps insertion (placement estimate; insertion open) | `cts-12`, 0e6342d |
| hold buffers after the clock tree | a few hundred | 887 (12,664 in the routed layout of `signoff-1`) | `cts-12`, 0e6342d |
| global routing overflow | none | 0 | `groute-5`, 884e546 |
| setup and hold on global-route parasitics | met | setup -89.4 ps, TNS -8,888 ps (open); hold +0.65 ps with 3,631 hold buffers | `grepair-4`, 884e546 |
| routed setup, func, SS | met | -165.4 ps (open, first freeze) | `signoff-1`, 51ceb3d |
| routed hold, func and shift | met | -53.7 ps SS, -43.3 ps FF (open, first freeze) | `signoff-1`, 51ceb3d |
| DRC, LVS, IR drop | clean, clean, 2% a rail | DRC clean on 123 of 612 windows, LVS clean, 1.57% on VDD (first freeze) | `signoff-1`, 51ceb3d |
| routed clock skew, insertion, clock-pin slew | 60 ps, 400 ps, 60 ps at TT | 242.4 ps, 693.4 ps, 144.2 ps (open, first freeze) | `signoff-1` layout, 51ceb3d |
| SLVT share | at most 32% of cells | 5.1% placed | `place-9`, 86d0e5b |
| utilization, base outline | 50% | 49.9% from the netlist, 50.6% placed with taps | `place-9`, 86d0e5b |
| outline | about 4.5:1, die 53,000 to 57,700 um2 | 4.57:1, core 496.0 x 108.5 um, die 500.364 x 112.860 um (56,471 um2) | `place-9`, 86d0e5b |
| trimmed outline | 56% | 56.15%, core 496.0 x 96.4 um, die 500.364 x 100.956 um | floorplan of the trim, 884e546 |
| cells | about 100,000, at most 150,000 | 103,157 placed | `place-9`, 86d0e5b |

Open items, each also in `signoff/pending` where a check judges it:

- The current RTL and scripts have no routed layout yet. Detailed routing
  takes about 2.5 hours and up to 45 GB of the machine's 47 GB, and the
  router's memory grows with the share of the die routed whatever the
  threads, allocator or fill (`runs/droute-mem.rst`); its cause was not
  found. The base and trimmed revisions therefore route one after the other.
- The routed ECO stage (tie fanout and hold on the routed database) has no
  routed result (`eco-5`, `runs/route-2.rst`). Tie fanout is now split at
  placement, so the ECO is left with hold alone. Its detailed route's
  1,682,252 violations were not explained. The stage removes the fill and
  places it again before its detailed route, where the decap cells' M1 may
  land under wires that are already routed; this was read from the script
  and has not been tested.
- Setup misses by 89.4 ps on global-route parasitics (`grepair-4`). The
  worst path is one of the command unit's own, with 1,258 ps of data delay
  and a launch clock 56 ps later than its capture clock. The pads balance
  the tree on the placement estimate, and on the global routes one trunk
  buffer takes 115 to 130 ps where the estimate gave 58 to 66 ps
  (`runs/route-3.rst`), so the tree has to be balanced again on the clock
  nets' routes. With the clock tree of `cts-12` the same repairs end at
  -183.8 ps of setup and -25.8 ps of hold (`grepair-5`). In `signoff-1`,
  `grepair-4` and `grepair-5` the worst path is the command unit's answer path from
  `u_cmd.conn_q` to `u_cmd.answer_data_q`, with 1.26 to 1.35 ns of data
  delay on global-route parasitics, and its logic has not been read yet.
- The clock tree's insertion delay at SS comes out at 406 ps on the
  placement estimate of `cts-12`, against the plan's 400 ps; the registers
  are within 27.6 ps of each other (`runs/route-3.rst`). The tree is
  built by the flow by halving its sinks, not as fixed trunks along the two
  bands with a branch down each channel as the plan draws it
  (specification, Clock, power and test).
- At four banks the design accepts 1.274 ACK events a cycle, below the
  "about 1.5" of the requirements. The deadline SRAM's single port is the
  limit (specification, Budgets): 64% of its cycles go to the lane, 29% to
  the wheel and 7% stay idle, and even a port without idle cycles would give
  1.37. The block is built with eight banks, where the bench measures 2.000.
- The sweep of a crowded slot meets its budget of 10 cycles a step
  (specification, Budgets), not the plan's 5 cycles a step; the crowd run
  holds it to that budget.
- One M4 corner spacing violation that the router does not report was found
  in `signoff-1` at (204.38, 82.12) um; it will be judged again on the next
  routed layout.
- `cmd_rsp_status` is unknown after reset until the first response. It is
  response data read only with `cmd_rsp_valid`, so the four-state reset check
  leaves it out.
- The bench's twelve runs take 44 to 48 s in all against the tool's 40 s
  budget, which it reports as a note.
- The trimmed revision (`ganymede_pto_trim`) has been taken through the
  floorplan and the quick placement of CI (`runs/trim-place-1.rst`). It has
  no clock tree, routed layout, views or sign-off run yet, and the pin
  comparison has run only on placed databases (`runs/pins-1.rst`).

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
