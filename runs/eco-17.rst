Run eco-17: the second routed ECO round of def510d on make-1's first round
==========================================================================

Input: the same ``8_eco.odb`` of ``make-1`` as ``eco-16``, in a folder of
its own; ``flow/scripts/eco.tcl`` of def510d with ``FLOW_ECO_ROUND=2`` at 8
threads, by hand with the stage's environment, from 14:25. Against eco-16 it
adds the wire check after the ECO's route (6d96008) and 5 ps of margin in
the setup repair (def510d).

From the stage's output:

.. code-block:: text

   flow: hold slack -10.4 ps with the input ports' 10 ps margin
   flow: 2 buffers split the loads of nets over their slew limit
   flow: 1 delay pads ahead of g_bank\[1\].u_queue.g_body\[0\].u_entry_gate.u_cell_clone_755 (...)
   [INFO RSZ-0038] Inserted 15 buffers in 53 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   flow: 55 new, resized or moved cells; 113 nets routed again
   flow: the route of the changed nets stopped: pin g_bank\[3\].u_lane.op45\[1\]$_DFF_P_/SE has no access point
   flow: net net14591 of that pin is routed again with the changed nets
   flow: 0 routing violations left
   flow: nets left without a wire: _001672_ _001680_
   flow: the route of the changed nets left 2 nets without a wire
   flow: 2 nets without a wire are routed again with the changed nets: _001672_ _001680_
   flow: detailed route of the ECO, changed nets (116 listed), log build/b16/9_eco_route_changed_2.log
   flow: 0 routing violations left
   flow: wrote build/b16/9_eco.odb
   flow: after the ECO setup slack 7.4 ps, hold slack 4.3 ps
   flow: 0 pins over their slew limit with scan_en free

The setup repair, now aiming at +5 ps, changed 4 cells to faster VT for 14
endpoints. The route stopped on DRT-1231 at the same pin as in eco-16, and
its second try (12 min, 20.2 GB) ended at 0 violations and left the same
two scan nets without wires; the wire check stopped the route's session
before it wrote its database. The third try routed them with the changed
nets, on their own guides, to 0 violations (16 iterations, 11 min 52 s,
20.3 GB); the wire check then passed and the database was written, with
setup +7.4 ps, hold +4.3 ps and 0 slew pins on the round's own extraction,
14:25 to 15:13 in all with the three routes.

.. list-table::
   :header-rows: 1

   * - class, flow's own extraction
     - eco-15 (make-1)
     - eco-16
     - eco-17
   * - setup
     - +0.7 ps
     - -0.4 ps
     - +7.4 ps
   * - hold
     - +4.2 ps
     - -11.5 ps (2 nets without wires)
     - +4.3 ps
   * - pins over the slew limit
     - 13
     - 0
     - 0
   * - nets without a wire
     - 0
     - 2
     - 0 (the route's own check)

Not done: the finishing stage, a whole sign-off run and the own checks of
this layout had not ended when this record was written, so no sign-off figure
exists for it. It is a hand-run second round on a first round made with
40a2cf4's ``eco.tcl``; ``make`` on def510d reruns the first round too.
