Runs droute-3 to signoff-2: the second freeze routed and judged
================================================================

The chain of ``runs/route-4.rst`` went on from grepair-7 (two repair rounds
on global routes, setup -42.4 ps and hold +5.0 ps there) with the stage
scripts of 3c7fd7f, by hand in a folder of its own at 8 threads:

* droute-3: fill and detailed routing (``flow/scripts/droute.tcl``), 1 h 15
  min, 0 violations after iteration 5, 1,125,540 um of wire and 1,240,313
  vias, 22.9 GB at peak (``runs/droute-mem.rst``);
* finish-3: ``flow/scripts/finish.tcl`` and the GDS commands of the finishing
  stage, 109,971 logic cells, 18 macros, 6,557 taps, 176,473 fill cells,
  no orphan cell in the GDS;
* signoff-2: ``signoff run signoff/ganymede_pto.toml -j 8 -D layout=...
  --out ...`` on the tree of a52d2c8, 1 h 03 min, 14.6 GB at peak;
* the project's own checks, ``make own-checks`` on the same database.

signoff-2
---------

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 124 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": cmd_rsp_status[1]
           fail listed: 2 [[allow]] names that match no finding: unread_input cmd_data[62], unread_input cmd_data[63]
   OPEN  electrical   7 of 13 items passed, 884 s
           fail slew/func/SS: 684 pins over; worst g_bank[4].u_lane.u_stage2_gate.u_cell_clone_585/SE 0.7465 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 895 s
           fail setup/func/SS: -0.003802 ns (at least 0), u_cmd.conn_q[2]$_DFF_P_/QN to g_bank[0].u_queue.g_body[1].entry[13]$_DFF_P_/D; 10 of 42157 endpoints miss, by 0.02924 ns in all
           fail hold/func/SS: -0.002675 ns (at least 0), ring_in_data[5] to u_ring.in_data_q[5]$_DFF_P_/D; 1 of 42149 endpoints miss
           fail hold/func/TT: -0.000787 ns (at least 0), cmd_conn[5] to u_cmd.conn_q[5]$_DFF_P_/D; 1 of 42149 endpoints miss
           fail hold/func/FF: -0.004279 ns (at least 0), cmd_conn[5] to u_cmd.conn_q[5]$_DFF_P_/D; 4 of 42149 endpoints miss, by 0.005974 ns in all
           (shift: the same hold figures)
   FAIL  clocks       16 of 18 items passed, 2658 s
           fail pending/port_skew/*: nothing fails under the pending row ganymede_pto:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row ganymede_pto:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 2783 s      (1.58 % on VDD)
   FAIL  routing      6 of 7 items passed, 3091 s
           fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row ganymede_pto:routing:rules/Corner_Spacing/M4: remove the row
   FAIL  rtl          6 of 8 items passed, 3406 s
           fail pending/registers: nothing fails under the pending row ganymede_pto:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row ganymede_pto:rtl:macros: remove the row
   PASS  drc          3 of 3 items passed, 3714 s
   FAIL  record       18 of 28 items passed, 0 s
   SIGNOFF FAIL ganymede_pto (not signed off): 22 passed; failed: rtl, structure, routing, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, placement, design, grid, equiv, bench
(16 runs), crossings, coverage, lvs, parasitics, corners, macros, power
(86.1 mW), exceptions, constrained, sdc, gatesim, mutants and goals.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-1 (first freeze)
     - signoff-2 (second freeze)
   * - setup, func SS
     - -165.4 ps, 322 endpoints
     - -3.8 ps, 10 endpoints (29 ps in all)
   * - hold, worst corner
     - -53.7 ps SS, 222 endpoints at FF
     - -4.3 ps FF, 4 endpoints (input ports ``cmd_conn[5]``, ``ring_in_data[5]``)
   * - clocks (port skew, clock-pin slew)
     - 89.4 ps, 144.2 ps: fail
     - pass
   * - electrical slew
     - 162 pins, 4.775 ns on one tie net
     - 684 pins at SS, up to 0.747 ns, all on the scan enable's nets
   * - rtl registers and macro inputs
     - 3,100 registers and 112 inputs differ
     - pass
   * - crossings
     - fail
     - pass
   * - routing rules
     - 1 M4 corner spacing
     - pass
   * - DRC, LVS, IR drop
     - pass, pass, 1.57%
     - pass, pass, 1.58%
   * - structure
     - fail
     - fail (configuration, below)
   * - record
     - written
     - fail: the figures of signoff-1 are the recorded ones

What each miss is:

* structure: with every register kept by name, the command register's flops
  for context bits 63:62 read ``cmd_data[62]`` and ``[63]``, so their
  unread-input entries match nothing; and with all eight banks built, no
  command is answered with status 2, so ``cmd_rsp_status[1]`` is constant.
  The configuration of 0c10e8d lists the constant bit and drops the two
  entries; ``signoff run --only structure`` on the same layout then passes
  7 of 7.
* electrical slew: 685 pins at SS, every one on the nets of ``scan_en``
  (194 lane clock gates' SE pins, 131 of the pending set's, 43 of the queue
  entries', and the SE pins of scan flops beside them). Every repair of the
  flow runs with ``scan_en`` held at 0 by case analysis, and the resizer
  then leaves its nets unbuffered, while the tool judges their slew.
* setup: ten endpoints in bank 0's queue, from the command unit's connection
  register through the dispatch's match, 3.8 ps at worst. The launch clock
  there arrives about 100 ps after the capture clock (``runs/route-4.rst``).
* hold: four input ports' first flops at FF, by 4.3 ps at most.
* the pending rows that nothing fails under, and the record, which compares
  the figures with ``runs/signoff.csv`` of signoff-1.

The project's own checks on the same database
---------------------------------------------

.. code-block:: text

   scan_shift: 19900 scan flops, 19900 on the 16 chains
   scan_shift: PASS
   reset_xsim: PASS
   layout_figures: utilization of the netlist (48.0 to 52.0 %)                       49.86 %    PASS
   layout_figures: SLVT share of 109971 cells (at most 32.0 %)                        4.94 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)                 396.6-488.9 ps   FAIL
   layout_figures: clk slow register skew (at most 60.0)                              92.3 ps   FAIL
   layout_figures: clk slow SRAM insertion (at most 400.0)                     211.2-337.7 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                 126.5 ps   FAIL
   layout_figures: clk typical register insertion (at most 400.0)              302.4-393.4 ps   PASS
   layout_figures: clk typical register skew (at most 60.0)                           91.1 ps   FAIL
   layout_figures: clk typical SRAM skew (at most 60.0)                               99.3 ps   FAIL
   layout_figures: clk typical clock pin slew (at most 60.0)                         209.0 ps   FAIL
   layout_figures:     slowest at clock_trunk_buffer_608/A, 17 of 24793 pins over 60.0 ps
   layout_figures: ring_clk slow register skew (at most 60.0)                         28.3 ps   PASS
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     81.4 ps   FAIL
   layout_figures:     slowest at max_length15033/A, 3 of 487 pins over 60.0 ps
   layout_figures: FAIL, 7 figures missed or could not be measured

The clock tree misses the project's own bars on the routed design: the clk
registers arrive from 396.6 to 488.9 ps at SS (92.3 ps of skew), and 17
pins of the tree, none of them a register's clock pin, see more than 60 ps
of slew at TT. The worst, 209 ps at ``clock_trunk_buffer_608/A``, is the far
load of ``clock_trunk_net_610``: its detailed route is 279.3 um long (M4
98.0, M5 134.1, M6 41.1, M7 5.1 um) for a half-perimeter of 174.5 um, and at
about 20 ohm/um on M4 and M5 a wire of that length cannot keep a slew of 60
ps from any buffer. The tree's repeaters stand at most 90 um apart on the
placement estimate, and this net's longest source-to-sink path on that
estimate stayed under 90 um.

Hand-off views of the same layout
---------------------------------

The commands of the view rules of ``flow/finish.mk`` (``views.tcl`` once for
each corner in a session of its own, ``pins.tcl``, and the copies), run by
hand on the same database with the scripts of c69c5b2, wrote the routed
database, GDS, LEF abstract, timing models and SPEF of the slow and fast
corners, netlist, both SDC files and the pin table (``views/`` beside the
database, not committed). The models keep the corners apart: from ``clk`` to
``exp_valid`` the first entry of the rise table is 688.3 ps in the slow
model and 420.8 ps in the fast one. They were not read by a top level.

signoff-3: the same layout with the corrected configuration
-----------------------------------------------------------

``signoff run signoff/ganymede_pto.toml -j 8 --record -D layout=... --out
...`` on the tree of c69c5b2 (the configuration of 0c10e8d and the pending
rows of 07524e8), on the same layout as signoff-2, 1 h 04 min, 12.3 GB at
peak:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   OPEN  electrical   7 of 13 items passed, 970 s
   OPEN  slack        29 of 36 items passed, 976 s
   PASS  clocks       16 of 16 items passed, 3115 s
   PASS  routing      6 of 6 items passed, 3120 s
   PASS  rtl          6 of 6 items passed, 3522 s
   PASS  drc          3 of 3 items passed, 3766 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ganymede_pto (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The timing and slew figures are those of signoff-2, each under its pending
row. ``runs/signoff.csv`` now holds this run's figures, written by the tool's
``--record``.
