Run trim-make-3: the trimmed revision's routed ECO rounds and finishing stage with the capped route
=====================================================================================================

Input: ``build/trim`` after ``trim-make-1`` (repairs and detailed route of
86d4c83). Command: ``make finish FLOW_REVISION=trim FLOW_THREADS=8`` with
``eco_route.tcl`` of 3ab8656 (the route of the changed nets stops after 20
iterations), 2026-12-28 05:10 to 06:45: 1 h 34 min 39 s, 23.2 GB at its
peak.

First round: the script change entered the round's checksum, so it ran
again. Its database is byte for byte that of ``trim-make-2``
(``f8b089845bf338a10bf785b04f014d81``); 05:10 to 05:53.

Second round, 05:53 to 06:41, from the stage's lines:

.. code-block:: text

   flow: routed setup slack -13.9 ps, hold slack -1.1 ps
   flow: 108 pins over their slew limit with scan_en free
   flow: 17 buffers split the loads of nets over their slew limit
   [INFO RSZ-0038] Inserted 30 buffers in 82 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 91 hold buffers.
   flow: 149 new, resized or moved cells; 283 nets routed again
   flow: the route of the changed nets left 0 nets without a wire and violations on 34 nets
   flow: 18 nets without a wire or in violations are routed again with the changed nets: ...
   flow: detailed route of the ECO, changed nets (301 listed), log build/trim/9_eco_route_changed_1.log
   flow: wrote build/trim/9_eco.odb
   flow: after the ECO setup slack -3.7 ps, hold slack 3.2 ps
   flow: 0 pins over their slew limit with scan_en free

The violations after each iteration of the two tries:

.. code-block:: text

   try 1 (283 nets, 20 iterations, 19.6 min): 1666 87 37 18 18 17 17 17 17 17 17 17 20 20 20 20 -> 20 left
   try 2 (301 nets, 10.6 min):                1887 70 16 1 1 1 1 1 1 1 0

Where ``trim-make-2``'s first try had run 56 iterations for 45 minutes and
handed 172 nets on, this one stopped at 20 violations on 34 nets, 18 of
them new to the list, and the second try ended clean.

The finishing stage wrote 110,680 logic cells, 18 macros, 6,040 taps and
152,530 fill cells.

On the flow's own extraction the one setup miss, -3.7 ps, is the output
port ``cmd_rsp_conn[5]``: ``u_cmd.conn_q[5]`` behind two of the
global-route stage's clock pads, then seven placement-stage repair buffers
to the port (575 ps of data path). Sign-off's timing, which sets the port
budgets' reference on its own extraction, meets it (``trim-signoff-3``).

A scratch trial, not taken into the flow: swapping the LVT cells of the
paths under 5 ps of setup on ``9_eco.odb`` to their SLVT twins, which have
the same LEF but for the implant layer, so that no net is routed again
(25 cells; 4,130 clock tree cells left out) brought the flow's own setup
slack to +5.9 ps with hold unchanged at +3.2 ps (``vt-test``, 06:55). It was
not kept, since sign-off passes that path without it.
