Run trim-make-2: the trimmed revision's routed ECO rounds at 86d4c83, stopped in the second round's route
=========================================================================================================

Input: ``build/trim`` after ``trim-make-1`` (repairs and detailed route of
86d4c83, 0 violations). Command: ``make finish FLOW_REVISION=trim
FLOW_THREADS=8`` at d7e9a24, 2026-12-28 03:05 to 05:10, stopped by hand in
the second round's route.

First round (whole route of every net, ``FLOW_ECO_ROUTE=all``), from the
stage's lines:

.. code-block:: text

   flow: routed setup slack -62.4 ps, hold slack -24.3 ps
   flow: 70 pins over their slew limit with scan_en free
   flow: 58 of 58 clk trunk cells to SLVT: latest register 408.3 ps before, 369.6 ps after
   flow: 23 buffers split the loads of nets over their slew limit
   [INFO RSZ-0038] Inserted 217 buffers in 250 nets.
   [INFO RSZ-0032] Inserted 297 hold buffers.
   flow: 668 new, resized or moved cells; 1270 nets routed again
   flow: 0 routing violations left
   flow: after the ECO setup slack -11.9 ps, hold slack 2.2 ps
   flow: 108 pins over their slew limit with scan_en free

The whole route ended at 0 violations after 7 iterations (35,303 in the
0th). Its setup fell from the repair's estimate to -11.9 ps, and 108 pins
stood over their slew limit where 70 had before the round.

Second round (route of the changed nets): its repairs met setup (+5.3 ps on
estimate: 3 resized cells), split 17 nets' loads, buffered 82 slew nets (30
buffers) and inserted 91 hold buffers; 149 cells changed and 283 nets were
listed. Its route, every other net keeping its wire without guides, ran the
router's whole schedule. The violations after each iteration:

.. code-block:: text

   try 1 (283 nets): 1666 87 37 18 18 17 17 17 17 17 17 17 20 20 20 20 20 12 12 15 15 15 15 15 15
                     38 38 38 38 38 38 38 159 158 158 108 108 108 108 108 327 314 222 222 222 222
                     222 222 637 373 369 369 369 369 369 369
   try 2 (455 nets): 3484 161 76 18 18 16 16 16 16 16   (stopped)

Try 1 took 45 minutes and ended with 369 violations on 172 nets, spread
over M2 to M4 end-of-line keep-outs at x = 180 to 210 um, 330 um and 400 to
445 um; at its 18th iteration it had stood at 12. The same shape shows in
``make-3``'s second round on the base (1 violation at the 4th to 10th
iteration, 57 after the 45th; its second try then ended at 0 in 4). With
three more tries of that length and a whole route after them, the round
would have taken about three more hours, so the run was stopped in try 2.

Result: the route of the changed nets now stops after 20 iterations, as the
whole route does (``eco_route.tcl``), so that a try ends near its lowest
count and hands the next try the nets of fewer violations. The change
enters both rounds' checksums, so ``make`` runs the trimmed revision's
first round again (``trim-make-3``); its database is expected to equal this
run's, ``f8b089845bf338a10bf785b04f014d81``.
