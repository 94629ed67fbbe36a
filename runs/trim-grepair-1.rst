Run trim-grepair-1: the repairs on global routes route their nets without the other nets' congestion
======================================================================================================

Question (from ``trim-route-9``): in the trimmed revision, the column at bank
3's deadline SRAM pin edge carries 47 to 64 M6 guides per 6 um after the
global route and up to 97 after the repairs on global routes, with no
congestion report or error from the repair session. Does that session's
incremental route see the congestion that the global route saw?

Run: a scratch copy of ``grepair.tcl`` of 1737389 whose session first routes
the whole design globally with the stage's settings of ``groute.tcl``
(layer adjustments 0.5, and 0.2 on M4 and M6; ``-resistance_aware``; 50
congestion iterations), then runs the stage's two repair rounds unchanged,
so that their incremental routes start from routes that this session made.
Input ``6_1_route.odb`` of ``trim-route-6``; 4 threads, scratch folder,
23:22 to 23:50, beside ``trim-route-9``.

.. code-block:: text

   Total          4833140       2173145           44.96%             0 /  0 /  0
   scratch: global route of the whole design done
   worst slack max -39.13
   [INFO RSZ-0038] Inserted 698 buffers in 644 nets.
   [INFO RSZ-0032] Inserted 1270 hold buffers.
   flow: repair round 2 starts at setup -306.9 ps, hold -30.6 ps
   [INFO RSZ-0034] Found 227 slew violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   worst slack max -273.62
   worst slack min 3.37

Against the stage as it runs in the flow (``trim-route-6``'s repair session,
read from its log): the same first round (669 buffers for slew and
capacitance, 1,291 hold buffers), then round 2 from setup -16.6 ps with 9
buffers for slew, ending at setup -21.79 ps and hold +5.00 ps.

M6 guides crossing a 1 um column 3 to 4 um inside each SRAM edge, summed
over the 32 edges and the seven 6 um windows of the row's height (a scratch
count on each database), and the most in any one window:

.. list-table::
   :header-rows: 1

   * - Database
     - sum
     - bank 3's deadline SRAM pin edge
     - most anywhere
   * - ``trim-route-6`` global route (``6_1_route.odb``)
     - 7,784
     - 54 47 64 52 51 51 48
     - 64
   * - ``trim-route-6`` after the flow's repairs (``6_groute.odb``)
     - 9,815
     - 38 58 93 88 80 76 42
     - 93
   * - ``trim-grepair-1`` after the repairs in the routing session
     - 7,957
     - 54 47 62 52 47 50 45
     - 62

Findings:

1. The flow's repair session routes the repairs' nets against more room
   than the global route allowed: it adds about 2,000 crossings of the
   macro row's M6, piled onto the direct paths up to 93 per 6 um where the
   global route held M6 to 80% of its 94 tracks, and the detailed router is
   left to find room for them. These runs do not tell whether that session's
   incremental route ignores the other nets' routes or only the tracks held
   back for the detailed router (with the stage's layer adjustments set in
   that session its result was the same to the digit, ``trim-route-7``);
   either way it reports no congestion. It found room everywhere but at bank 3's deadline SRAM pin edge
   (``trim-droute-2``). The base revision's repairs do the same (37 to 45
   guides at the same column before its repairs, 37 to 62 after), within
   its room.
2. Routed with the others' congestion, the same repairs' nets take detours:
   227 slew violations and setup at -306.9 ps after the first round, where
   the flow's repairs stood at -16.6 ps. So the trimmed outline has not the
   east-west room for those nets near the centre that their direct paths
   need; making the repair route congestion-aware alone would move the
   miss from routing to timing.
3. The nets at the spot (read on ``trim-route-6``'s database, with the
   worst path through each from ``find_timing_paths``) are the command
   unit's answer multiplexer, which gathers the lanes' registers
   (``g_bank[3].u_lane.m45`` and ``b45``, ``g_bank[1].u_lane.op45``) into
   ``u_cmd.answer_data_q`` through gates placed in bank 2's channel, with
   buffers that the slew repair put just outside bank 3's deadline SRAM
   keep-out (x = 198 to 200 um, the pin edge at 196.1 um) driving loads at
   x = 150 to 158 um; the wheel's logic spread west into bank 2's channel
   (``u_wheel.tail_slot``, ``s4_slot``, ``wr_data_q`` into
   ``u_wheel.op_state`` and ``op_next``, x = 155 um to 245 um); and
   ``ring_in_data[45]`` into ``u_ring.in_data_q[45]``, placed at x = 212 um,
   200 um from its west-edge port, on a 2.5 ns slack. These cross two macros
   on M6 at the height of the violations.

Not changed: the flow. What the findings point to, for the trimmed
revision: keep the answer multiplexer's and the wheel's logic out of the
bank channels beside the centre gap (region constraints at placement, or
the answer path registered per bank pair), so that the repairs there have
short nets, then judge the column counts after the repairs before a
detailed route.
