Run trim-grepair-2: the repairs after a global route in their own session, M4 and M6 holding back 10%
========================================================================================================

From ``trim-grepair-1``: the flow's repairs on global routes route their
nets against more room than the global route allowed and pile M6 over the
macro row (up to 93 guides per 6 um at bank 3's deadline SRAM pin edge),
while with a global route of the whole design in their session, M4 and M6
holding back 20% as in ``groute.tcl``, their nets detoured and setup fell to
-273.6 ps. The detailed route has shown how much M6 it can take: every SRAM
edge with up to 90 guides per 6 um routed clean in ``trim-droute-2``, where
94 tracks lie in 6 um and 82 are free of supply straps. So the capacity
that the repairs' routes see is set between the two: M4 and M6 hold back
10%, the other layers 50% as before.

Run: the scratch copy of ``grepair.tcl`` of ``trim-grepair-1`` with
``set_global_routing_layer_adjustment M4 0.1`` and ``M6 0.1`` in place of
0.2, on ``trim-route-6``'s ``6_1_route.odb``; 4 threads, scratch folder,
00:21 to 00:34 (13 minutes).

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 5/50
   Total          5083278       2060944           40.54%             0 /  0 /  0
   worst slack max -36.35
   worst slack min -21.68
   [INFO RSZ-0034] Found 223 slew violations.
   [INFO RSZ-0038] Inserted 300 buffers in 222 nets.
   [INFO RSZ-0032] Inserted 1252 hold buffers.
   flow: repair round 2 starts at setup -20.8 ps, hold 2.9 ps
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 44 nets.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   worst slack max -17.03
   worst slack min 5.00

M6 guides crossing a 1 um column 3 to 4 um inside each SRAM edge (the same
count as in ``trim-grepair-1``):

.. list-table::
   :header-rows: 1

   * - Database
     - sum over 32 edges and 7 windows
     - bank 3's deadline SRAM pin edge
     - most anywhere
   * - ``trim-route-6`` after the flow's repairs
     - 9,815
     - 38 58 93 88 80 76 42
     - 93
   * - ``trim-grepair-1`` (20% held back)
     - 7,957
     - 54 47 62 52 47 50 45
     - 62
   * - ``trim-grepair-2`` (10% held back)
     - 9,704
     - 58 49 63 59 53 55 53
     - 67

Against the flow's repairs on the same global route (``trim-route-6``:
669 and 9 buffers for slew, 1,291 and 15 hold buffers, setup -21.79 ps,
hold +5.00 ps): this session's global route closed after 5 extra
iterations (the global-route stage's, with 20%, after 20), the slew repair needed less than half the buffers, since fewer nets
detour, and setup ended 4.8 ps better. The M6 crossings spread over the row
instead of piling at the centre: no SRAM edge passes 67 per 6 um. Whether
the detailed router takes it is ``trim-droute-5``.
