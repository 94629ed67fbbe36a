Run make-3: make finish at db58601 rebuilds the signed-off layout of eco-20
===========================================================================

Input: the build folder after ``make-2`` (synthesis to detailed route of
``make-1``, unchanged since 40a2cf4, so ``make`` kept them) and the flow of
db58601, whose ECO scripts are those of 7ed0dff. ``make finish
FLOW_THREADS=8``, 18:43 to 20:23 (1 h 40 min, 23.3 GB at the peak): both
routed ECO rounds, the finishing stage and the GDS.

From the stages' output:

.. code-block:: text

   flow: ECO round 1, 7_droute.odb to 8_eco.odb
   flow: 0 routing violations left
   flow: after the ECO setup slack 9.2 ps, hold slack 3.0 ps
   flow: 13 pins over their slew limit with scan_en free
   flow: ECO round 2, 8_eco.odb to 9_eco.odb
   flow: 57 routing violations left
   flow: the route of the changed nets left 2 nets without a wire and violations on 35 nets
   flow: 37 nets without a wire or in violations are routed again with the changed nets: ...
   flow: 0 routing violations left
   flow: after the ECO setup slack 9.2 ps, hold slack 3.4 ps
   flow: 0 pins over their slew limit with scan_en free

Each round repeated its hand-run twin: the first round ``eco-18`` (6 hold
buffers), the second round ``eco-20`` (16 hold buffers, the same 57
violations in its first try and 0 in its second). The final DEF and the
final netlist equal those of ``eco-20`` line for line once their comment and
date lines are set aside (``cmp`` on both files so filtered). The two GDS
files have different checksums; they were streamed from equal DEFs by the
same commands, and were not compared further.

So ``signoff-11`` (SIGNOFF PASS) and the own checks of ``eco-20`` judge
the layout that ``make finish`` builds at db58601. What this does not
show: the stages from synthesis to detailed route were made by ``make`` at
40a2cf4 (``make-1``) and kept; ``make signoff`` from a clean checkout has
not run in one piece, and no sign-off run has read this folder's own files.
