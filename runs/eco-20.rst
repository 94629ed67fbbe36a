Run eco-20: 7ed0dff's second routed ECO round on make-2's first round
=====================================================================

Input: ``8_eco.odb`` of ``make-2`` (``eco-18``, the first round of
def510d's ``eco.tcl``; at 7ed0dff the first round's code path, which routes
every net, is unchanged) copied into a folder of its own, and
``flow/scripts/eco.tcl`` with ``eco_route.tcl`` of 7ed0dff,
``FLOW_ECO_ROUND=2``, at 8 threads with the stage's environment, by hand,
17:00 to 17:49; then ``finish.tcl`` and the GDS by the commands of
``flow/finish.mk``.

From the stage's output:

.. code-block:: text

   flow: routed setup slack 9.2 ps, hold slack 3.0 ps
   flow: 13 pins over their slew limit with scan_en free
   flow: 5 buffers split the loads of nets over their slew limit
   flow: 38 new, resized or moved cells; 72 nets routed again
   flow: 57 routing violations left
   flow: nets left without a wire: _001672_ _001680_
   flow: nets in routing violations: net15652 net10133 g_bank\[0\].u_lane.ev23\[21\] _016782_ ...
   flow: the route of the changed nets left 2 nets without a wire and violations on 35 nets
   flow: 37 nets without a wire or in violations are routed again with the changed nets: ...
   flow: detailed route of the ECO, changed nets (109 listed), log build/b17/9_eco_route_changed_1.log
   flow: 0 routing violations left
   flow: after the ECO setup slack 9.2 ps, hold slack 3.4 ps
   flow: 0 pins over their slew limit with scan_en free

The first try repeated ``eco-19`` exactly (57 violations, the same two
unwired nets), and the new stop on violations caught it: the route stage
ended with an error and no database, which is the check seen failing on a
bad result. With the 35 nets of the violations routed again on their own
guides, the second try ended at 0 violations (17 min, 20.7 GB), and the wire
check on the database passes.

.. list-table::
   :header-rows: 1

   * - class, flow's own extraction
     - eco-17 (second round on make-1)
     - eco-19 (make-2)
     - eco-20
   * - setup
     - +7.4 ps
     - +9.2 ps
     - +9.2 ps
   * - hold
     - +4.3 ps
     - +3.4 ps
     - +3.4 ps
   * - pins over the slew limit
     - 0
     - 0
     - 0
   * - routing violations
     - 0
     - 57
     - 0

It is judged by ``signoff-11``.
