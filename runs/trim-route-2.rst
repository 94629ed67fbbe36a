Run trim-route-2: the trimmed revision's clock tree split at the SRAM row
=========================================================================

trim-route-1 (``runs/trim-place-3.rst``) left one branch of the trimmed
revision's clock 280 ps late on its global routes, behind ``net15189``, a
repeater net near the root that took 145.6 ps against 48.0 estimated.

Cause
-----

A scratch session listed that net's pins and guides on the routed database
of trim-route-1, and the guides of every clock net above the leaves:

.. code-block:: text

   net15189: driver max_length15216 (250.4, 51.5), loads (251.6, 51.5) (251.3, 51.3)
             clock_trunk_buffer_574 (158.9, 52.1)
             guides: down from y = 52 to y = 16 through the south band on M4 and M5,
             along it to x = 227, and back up
   SRAM row: y = 31.3 to 73.3 um, SRAMs at x = 162.6 to 196.1 and 218.4 to 235.1 between
   clock nets above the leaves with sinks on both sides of the row's middle: 101
   low-layer (M2 to M5) guide length of those nets: 4,365 um (base, groute-9: 2,921 um)

The tree stage split each level's sinks across their longer side, which on
this block is always its length, so every group above the leaves took sinks
from both bands, and its buffer stood at the group's centre, in a channel
between SRAMs at mid-height. The nets between such buffers run along the
SRAM row. Over an SRAM only M5 to M7 are free, and M6, the one horizontal
layer of them, carries the buses between the banks; the global router took
such nets round through the bands on the signal layers instead, although
clock nets are meant for M6 and M7. The same holds in the base
(``clock_trunk_net_610``, 314.6 um routed for 174.5 um of half perimeter,
``runs/clock-route.rst``).

Change
------

``flow/scripts/cts.tcl`` (d232a66) now splits every level's sinks at the
middle of the SRAM row first, so that each band gets a tree of its own and
only the root net crosses the row, upright. The balance on global routes in
``groute.tcl`` pads no register beyond the first round's earliest arrival
plus 120 ps, so one late branch is reported and no longer copied into the
whole tree.

Result
------

The stage scripts of d232a66 on trim-place-3's placement, in
``build/trim5`` at 6 threads:

.. code-block:: text

   cts       clock nets above the leaves with sinks on both sides of the row's middle: 3 (101)
             clk registers 338.6 to 367.3 ps on the estimate (381.0 to 411.6 in trim-place-3)
             1,436 hold buffers; worst slack max +0.08 ns, min -0.66 ps; 23 min 25 s
   groute    1,521,829 um after 22 extra iterations, no overflow; 20 min 26 s
             clk on global routes before the pads 342.4 to 412.4 ps (394.7 to 676.9)
             after 5 rounds and 1,562 pads 396.9 to 428.7 ps (31.8 ps; 696.5 to 731.3)
             ring_clk 312.2 to 335.7 ps
             worst slack max -266.7 ps, min -60.8 ps
   grepair   321 slew buffers, 3,358 + 46 hold buffers, two rounds
             worst slack max -129.2 ps, min +4.4 ps

The late branch is gone and the tree on global routes is within 31.8 ps.
Setup is not: grepair's worst path runs from ``u_cmd.context_q[49]`` into
bank 0's RTT SRAM write data,

.. code-block:: text

   u_cmd.context_q[49]/QN       102.7   522.0
   place11802/Y (BUFx2)          90.4   663.3
   place11801/Y (BUFx2)         163.7   827.0
   place11800/Y (BUFx5)         126.8   953.7
   _146539_/Y (OA211x2, SLVT)   568.1  1521.8
   data required                        1415.7   slack -129.2 ps

``place11800`` drives four gates from x = 99.4 to 215.1 um (``net11790``),
and that net's guides hold 116 um of M2, 88 of M3 and 80 of M4: the
congestion iterations of the trimmed revision pushed a timing-critical long
net onto the most resistive layer, and the slew it delivers makes the
OA211x2 take 568 ps. The next paths are the same family into banks 1 and 2
and a wheel enable path into ``u_wheel.u_pending.u_work_gate`` (-104 ps).
This run was not routed in detail.

trim-route-3 and trim-route-4: the long nets' layers
----------------------------------------------------

trim-route-3 ran the global route of trim-route-2's tree again with
``-critical_nets_percentage 10``, which gives the worst 10% of nets by slack
preference in the congestion iterations. It came out identical: 1,521,829
um, the same 23 extra iterations and the same clock arrivals in every
round of the balance. It was stopped before its repairs.

trim-route-4 (``build/trim7``, 6 threads) routed with ``-resistance_aware``,
which lets the layer assignment weigh each net's resistance against its
slack (``groute.tcl`` of 30c7de1):

.. code-block:: text

   groute    1,504,973 um, no overflow; global routing 29 min 21 s (20 min 26 s)
             clk before the pads 328.3 to 375.3 ps (342.4 to 412.4 in trim-route-2)
             after 5 rounds and 1,153 pads 354.5 to 387.4 ps (396.9 to 428.7)
             ring_clk 251.5 to 273.9 ps
             worst slack max -62.7 ps (-266.7), min -32.9 ps (-60.8)
   grepair   287 slew buffers, 1,744 + 13 hold buffers
             round 2 starts at setup -11.4 ps (-184.7), hold +4.2 ps
             worst slack max -2.1 ps (-129.2), TNS -2.9 ps; min +5.0 ps

The clock's insertion at SS falls under 400 ps on global routes (387.4 ps)
with 32.9 ps of register spread. With timing within a few picoseconds on
global routes and no overflow, trim-route-4 went on to detailed routing.

trim-droute-1: the trimmed revision routed in detail
----------------------------------------------------

``droute.tcl`` of 30c7de1 on trim-route-4 at 8 threads, then the finishing
stage and the GDS commands at 4 threads (``build/trim7``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37246.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4956.
   [INFO DRT-0199]   Number of violations = 3149.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   Total wire length = 1235962 um, 1,396,360 vias; route 1 h 12 min, stage 1 h 26 min, 22.1 GB
   [INFO] No orphan cells in the final layout

The project's layout figures on the final database, extracted, at 4
threads (``make layout-figures FLOW_REVISION=trim``):

.. code-block:: text

   layout_figures: utilization of the netlist (54.0 to 58.0 %)                       56.15 %    PASS
   layout_figures: SLVT share of 110513 cells (at most 32.0 %)                        4.83 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)                 351.6-399.3 ps   PASS
   layout_figures: clk slow register skew (at most 60.0)                              47.7 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                 156.9 ps   FAIL
   layout_figures: clk typical register skew (at most 60.0)                           44.1 ps   PASS
   layout_figures: clk typical SRAM skew (at most 60.0)                              119.5 ps   FAIL
   layout_figures: clk typical clock pin slew (at most 60.0)                          58.0 ps   PASS
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     59.8 ps   PASS
   layout_figures: FAIL, 2 figures missed or could not be measured

This is the first routed layout of the project whose register insertion,
register skew and clock-pin slew meet the plan's bars; the SRAM skew does
not, since the SRAM branches are chosen for hold before the balance and are
not balanced on the routes.

Timing of the final database on its own extraction (``extract.tcl``, then a
scratch session with both corners; not a sign-off run):

.. code-block:: text

   routed: setup -58.4 ps, hold -21.2 ps
   routed: setup endpoints 419, hold endpoints 62
   tns max -6122.04
   routed: slew pins 441 (scan_en held at 0)

The worst setup path ends at a clock gate's enable,
``g_bank[1].u_queue.g_body[6].u_entry_gate.u_cell_clone_725``, from
``g_bank[6].u_queue.free_count[0]``: the gate's clock pin is clocked at
279.6 ps and the launching register at 372.4 ps, 92.8 ps against the path,
since the balance brings registers together and a gate stands one stage
above its registers. The worst hold miss is ``scan_in[0]`` into a chain's
first flop. On global routes the same design had -2.1 ps and +5.0 ps: the
routed parasitics of the trimmed revision's crowded horizontal layers are
heavier than the global-route estimate. The trimmed revision needs the
routed ECO and a balance that carries the clock gates' enable timing
before a sign-off run; no ``signoff run`` has judged it.
