Run eco-13: a second routed ECO round on eco-12
===============================================

Input: the routed ECO of eco-12 (``8_eco.odb``; ``runs/cts-15.rst``), which
``signoff-7`` judged SIGNOFF FAIL on one M3 corner spacing and 27 slew
pins, and whose layout figures failed insertion (382.1 to 424.4 ps at SS)
and one trunk buffer's clock-pin slew (64.1 ps at TT). The round ran
``flow/scripts/eco.tcl`` with ``FLOW_ECO_ROUND=2`` at 8 threads, with the
scripts of 40a2cf4 (``flow/scripts/slew_split.tcl`` and the trunk steps
of ``flow/scripts/clock_tree.tcl``), and the net list
``runs/eco-13-reroute.txt`` in place of ``flow/eco_reroute_base.txt``;
08:17 to 09:12, about 20 GB at peak during its route of the changed nets.

What the round did, from its log:

* Trunk: the latest register arrived at 424.4 ps at SS on the extracted
  routes, past the 390 ps bound, so the 61 trunk cells (root, trunk buffers
  and their repeaters) became SLVT cells of the same size; the latest
  register then arrived at 386.7 ps (earliest 350.3 ps). The trunk buffer
  ``clock_trunk_buffer_543``, whose input saw 64.1 ps at TT over a 166 um
  trunk net, became a BUFx12 SLVT cell.
* Slew: 8 buffers split the far loads of the nets over their slew limit on
  the routed parasitics; the resizer's repair then added 10 buffers in 63
  nets.
* Hold: 20 buffers.
* Route: 39 cells changed, 76 nets routed again (the changed nets and the
  two listed nets), 0 violations at the end of the router's iterations.
* The round's own extraction of the result: setup +11.1 ps, hold +4.6 ps,
  0 pins over the slew limit with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - class
     - eco-12 (flow's extraction; signoff-7)
     - eco-13 (flow's extraction)
   * - setup, SS
     - +0.85 ps
     - +11.1 ps
   * - hold
     - +1.95 ps (+1.5 ps at sign-off)
     - +4.6 ps
   * - pins over the slew limit
     - 27 (27 at sign-off)
     - 0
   * - latest register at SS
     - 424.4 ps
     - 386.7 ps

Not done: the finishing stage of eco-13 had started when the machine that
held its build folder was replaced; its databases, logs and the figures
above went with it, and no layout figures, picture or sign-off run judged
it. The figures above are those the round's log printed, as read at the
time. The base is being built again from a clean checkout with ``make``,
whose first ECO round now takes the trunk and slew steps that eco-13 took
in its second round, so that build does not reproduce eco-13.
