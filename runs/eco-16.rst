Run eco-16: the second routed ECO round of b2383c1 on make-1's first round
==========================================================================

Input: ``8_eco.odb`` of ``make-1`` (its first ECO round, eco-14, made with
``eco.tcl`` of 40a2cf4), copied into a folder of its own. The round ran
``flow/scripts/eco.tcl`` of b2383c1 with ``FLOW_ECO_ROUND=2`` at 8 threads,
by hand with the stage's environment (a ``make`` of that commit would run
the first round again with the new script as well), then
``flow/scripts/finish.tcl`` and the GDS commands of ``flow/finish.mk``;
13:29 to 14:04 for the round and the finish. It tries the two changes of
b2383c1 that answer ``signoff-8``: the input ports' 10 ps hold margin on a
reference register picked on the extracted routes, and the DRT-1231 remedy
in the route of the changed nets.

From ``build/b15/eco2.out`` (the stage's output):

.. code-block:: text

   flow: routed setup slack -1.2 ps, hold slack 3.4 ps
   flow: 321 clk and 50 ring_clk data inputs get the input hold margin
   flow: hold slack -10.4 ps with the input ports' 10 ps margin
   flow: 11 pins over their slew limit with scan_en free
   flow: latest clk register at 376.9 ps, within 390.0 ps; the trunk keeps its cells
   flow: 2 buffers split the loads of nets over their slew limit
   flow: 1 delay pads ahead of g_bank\[1\].u_queue.g_body\[0\].u_entry_gate.u_cell_clone_755 (15 registers, worst setup -1.2 ps, ...)
   [INFO RSZ-0038] Inserted 15 buffers in 53 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   flow: 51 new, resized or moved cells; 100 nets routed again
   flow: detailed route of the ECO, changed nets (100 listed), log build/b15/9_eco_route_changed.log
   flow: the route of the changed nets stopped: pin g_bank\[3\].u_lane.op45\[1\]$_DFF_P_/SE has no access point
   flow: net net14591 of that pin is routed again with the changed nets
   flow: detailed route of the ECO, changed nets (101 listed), log build/b15/9_eco_route_changed_1.log
   flow: 0 routing violations left
   flow: after the ECO setup slack -0.4 ps, hold slack -11.5 ps
   flow: 0 pins over their slew limit with scan_en free

The remedy worked: with the stopped pin's net (a scan enable net) routed
again on its own guides, the route of the changed nets ended with 0
violations after 16 iterations (437, 13, 6, then 4 for seven iterations, 1
for five, then 0), 12 min at 8 threads and 20.2 GB, and no net that the
round did not change was routed again. The slew count on the result is 0,
where make-1's second round, routed whole, had 13.

The hold slack fell from +3.4 ps to -11.5 ps at the fast corner, on two
paths inside bank 0 from the queue's head registers into the lane's
stage-2 registers. Their clocks are the same as before the round; their
data paths got faster (the head register's clock-to-output 43.3 to 34.3 ps,
the inverter after it 13.7 to 7.4 ps), because the net between them,
``_001680_`` (the head register's output, also the next flop's scan input),
and one more scan net, ``_001672_``, have no wire in the round's database:
the router left them unrouted although they were not on its list, and its
own count of violations was 0. ``signoff-9`` found both as opens
(``runs/signoff-9.rst``). The flow now checks every net for a wire after
the ECO's route and routes such nets again with the changed nets (6d96008;
the check fails on this database and passes on the round's input).

``signoff-9`` also found setup -0.35 ps at ``g_bank[1].u_queue.g_body[0].
u_entry_gate.u_cell/ENA``, the gate beside the clone that the round's clock
pad served; the round's setup repair at zero margin had found no miss on the
estimate.
