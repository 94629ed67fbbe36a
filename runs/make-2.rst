Run make-2: make finish on def510d reruns both routed ECO rounds on make-1's detailed route
=========================================================================================

Input: the build folder of ``make-1`` (synthesis to detailed route
unchanged, so ``make`` kept those stages) and the flow of 4206df1, whose
``eco.tcl`` (def510d, with b2383c1 and 6d96008) changed the ECO stages'
checksums. ``make finish FLOW_THREADS=8`` from 15:29; both ECO rounds ran,
the finishing stage did not.

First round (``eco-18``), 15:29 to 16:10, every net routed again:

.. code-block:: text

   flow: routed setup slack -7.8 ps, hold slack -2.4 ps
   flow: hold slack -14.6 ps with the input ports' 10 ps margin
   flow: 44 pins over their slew limit with scan_en free
   flow: 61 of 61 clk trunk cells to SLVT: latest register 412.2 ps before, 377.7 ps after
   flow: 11 buffers split the loads of nets over their slew limit
   flow: 185 new, resized or moved cells; 363 nets routed again
   flow: 0 routing violations left
   flow: after the ECO setup slack 9.2 ps, hold slack 3.0 ps
   flow: 13 pins over their slew limit with scan_en free

22.3 GB in its route. Against ``eco-14`` (make-1's first round, 40a2cf4)
setup went from -1.2 to +9.2 ps and hold from +3.4 to +3.0 ps, with the
input ports' margin now picked on the extraction.

Second round (``eco-19``), 16:10 to 17:00, the changed nets alone:

.. code-block:: text

   flow: 5 buffers split the loads of nets over their slew limit
   flow: 38 new, resized or moved cells; 72 nets routed again
   flow: 57 routing violations left
   flow: nets left without a wire: _001672_ _001680_
   flow: 2 nets without a wire are routed again with the changed nets: _001672_ _001680_
   flow: 57 routing violations left
   flow: wrote build/flow/9_eco.odb
   flow: after the ECO setup slack 9.2 ps, hold slack 3.4 ps
   flow: 0 pins over their slew limit with scan_en free
   Error: eco.tcl, 514 invalid command name "}]"

The route of the 72 changed nets ended on 57 violations (45 end-of-line
keep-outs, 4 spacings, 4 shorts and others, all on M2 below bank 0's
channel at x 49 to 67 um, y 28 to 34 um) after 64 iterations, and left the
same two scan nets without wires as ``eco-16``. The second try routed those
two and again ended at 57 violations, which the route stage did not count
as a failure, so the round wrote them into ``9_eco.odb``. The nets that
keep their wires have no guides in that route, so the router could not move
them out of the way. 7ed0dff makes such a route stop, list the nets of each
violation and route them again on their own guides with the changed nets.

The session then stopped in its report step: ``eco.tcl`` was edited for
7ed0dff while the round's session was still reading it, and its last lines
no longer parsed. The database and extraction had been written; the
finishing stage, GDS, sign-off run and own checks did not run on this
layout, which could not have passed with 57 violations. The second round
of 7ed0dff runs on this first round as ``eco-20``.
