Run trim-make-1: make rebuilds the trimmed revision's repairs and detailed route with the remedy
================================================================================================

``make finish FLOW_REVISION=trim FLOW_THREADS=8`` at 86d4c83, started 01:19
on the build folder of ``trim-route-6`` (the global-route stage's database
and signature of that run, whose inputs are unchanged). ``make`` found the
repair stage's script changed and ran it, then the detailed route, then the
first routed ECO round. This record was written while that round ran, and
the run was stopped during it, so the ECO rounds, finishing stage and
sign-off run are left for the next run.

.. code-block:: text

   flow: grepair.sig changed
   flow: trimmed revision routed globally again, M4 and M6 holding back 10%
   [INFO RSZ-0032] Inserted 1252 hold buffers.
   flow: repair round 2 starts at setup -20.8 ps, hold 2.9 ps
   worst slack max -17.03
   worst slack min 5.00
   flow: wrote build/trim/6_groute.odb
   flow: droute.sig changed
   counts of the iterations: 35167 4718 3156 86 19 16 0
   [INFO DRT-0267] cpu time = 03:47:04, elapsed time = 00:31:07, memory = 21590.45 (MB), peak = 22919.66 (MB)
   flow: 0 routing violations left
   flow: wrote build/trim/7_droute.odb
   flow: ECO round 1, 7_droute.odb to 8_eco.odb
   flow: routed setup slack -62.4 ps, hold slack -24.3 ps
   flow: 70 pins over their slew limit with scan_en held at 0
   flow: 58 of 58 clk trunk cells to SLVT: latest register 408.3 ps before, 369.6 ps after
   flow: with the trunk in SLVT setup slack -61.8 ps, hold slack -10.1 ps

Stage times: repairs on global routes 01:19 to 01:32, detailed route 01:33
to 02:08 (31 min of routing, 22.9 GB peak), first ECO round from 02:09.

Both databases equal their scratch twins byte for byte (sha256):
``6_groute.odb`` that of ``trim-grepair-2``, which ran its repairs at 4
threads, and ``7_droute.odb`` that of ``trim-droute-5``. So the remedy's
scratch results are ``make``'s own, and the trimmed revision's detailed
route is clean from the committed scripts.

The routed database before its ECO, on the stage's own extraction: setup
-62.4 ps and hold -24.3 ps, 70 pins over their slew limit (``trim-eco-1``'s
input, by the same measure, had -58.4 ps of setup on 419 endpoints and 441
slew pins); the two routed ECO rounds repair these.
