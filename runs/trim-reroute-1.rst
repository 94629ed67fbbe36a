Runs trim-reroute-1 to -3 and trim-relief-1: routing again the nets at the trimmed revision's M6 spot
=====================================================================================================

Input: ``7_droute.odb`` of ``trim-droute-2`` (30 violations on M6 within
3.5 um of bank 3's deadline SRAM pin edge, ``runs/trim-route-7.rst``) and its
violation report, with ``flow/scripts/eco_route.tcl`` of 1737389 run by hand
in scratch folders with ``FLOW_ECO_WIRES=changed``: the listed nets lose
their wires and keep their guides, every other net keeps its wire and loses
its guides, and the router runs its whole schedule (no iteration limit).
8 threads each, one at a time.

trim-reroute-1: the 38 nets of the violations
---------------------------------------------

The nets named in the report's ``srcs`` lines, supply nets left out. 23 of
the 30 violations are M6 shorts; 16 of them involve a net driven by a
buffer that the repairs on global routes added (``net1xxxx``), and the
others bank 3 port nets (``g_bank[3].u_port.base_wdata[0]``,
``g_bank[3].dl_rd_data[49]``), bank 0 write-data nets passing over the
macro, ``cfg_init_rtt_us[6]`` and synthesized nets. 21:05 to 21:41, stopped after 26 of the
router's iterations:

.. code-block:: text

   flow: guides taken off 111637 nets that keep their wires; wires taken off 38 listed nets that still had them
   Number of components:     268524
   [INFO DRT-0199]   Number of violations = 691.
   ...
   counts of the 26 iterations: 691 69 51 48 48 35 35 31 31 23 23 20 20 20 20 20 53 30 29 29 23 23 23 23 148 56
   [INFO DRT-0267] cpu time = 00:00:29, elapsed time = 00:00:29, memory = 19561.07 (MB), peak = 22550.53 (MB)

The count fell to 20 by the 12th iteration, where the detailed-route stage
had stopped at 30, and rose again each time the router's schedule took up
the whole die; nets held in place around the spot leave the listed nets no
other tracks.

trim-reroute-2: the 240 nets within 2 um of the violations
----------------------------------------------------------

Every signal net whose routed wire passes within 2 um of a violation box
(the wires decoded point by point in a scratch session; the 38 nets above
are among them). 21:41 to 22:49, stopped after 13 iterations:

.. code-block:: text

   flow: guides taken off 111435 nets that keep their wires; wires taken off 240 listed nets that still had them
   counts of the 13 iterations: 1758 104 64 57 57 25 25 25 25 23 23 22 21
   [INFO DRT-0267] cpu time = 00:19:11, elapsed time = 00:02:53, memory = 19843.14 (MB), peak = 25168.34 (MB)
   [INFO DRT-0267] cpu time = 00:02:34, elapsed time = 00:02:29, memory = 19843.14 (MB), peak = 25168.34 (MB)

The iterations alternate between the whole die at 8 threads (about 2.5 min
each) and the workers that hold violations, which all lie in the one spot
and so run on one thread (2.5 to 3 min each): about 5 min for two
iterations, so the router's 64 would take some five hours, and the count
had fallen by 4 in the last 8. Stopped. A route of the spot's nets is
slow there for the same reason that it fails: the spot is crowded.

trim-reroute-3: the same 240 nets with the fill cells taken out
---------------------------------------------------------------

The detailed-route stage fills the rows first (152,178 fill and decap cells,
268,524 components against 116,346 without them), where the routed ECO's
route of its changed nets runs without them and takes seconds an iteration
(make-2's second round, 115,240 components). Started at 22:49 to see whether
the fill cells slowed the router; stopped at 23:02 in its first iteration,
when ``trim-reroute-2``'s timings had shown that the time goes to the one
crowded spot, which the fill cells do not touch above M1. No result.

trim-relief-1: an incremental global route around the column
------------------------------------------------------------

On ``6_groute.odb`` of ``trim-route-6``, a scratch session set the stage's
layer adjustments, held back 40% (then 100%) of M6 in a column from 4 um
inside bank 3's deadline SRAM pin edge to 1 um outside it, opened
``global_route -start_incremental -allow_congestion``, moved one cell of
each of the 452 nets with M6 guides across the column by one site and back
(so that the incremental route takes their nets as changed), and closed it
with ``global_route -end_incremental``:

.. code-block:: text

   scratch: column 192.108 to 197.108, y 31.296 to 73.296
   scratch: M6 guides across the column per 6 um before: 46 62 97 97 85 80 51; 456 nets
   scratch: 452 nets marked for the incremental route
   scratch: M6 guides across the column per 6 um after: 46 62 97 97 85 80 51; 456 nets

Unchanged to the guide, also with the whole column held back, and the
incremental route wrote no line: either cells moved back to where they were
leave their nets unchanged for it, or its capacity ignores a region
adjustment set in the same session. Not pursued; the global route of the
whole design with the same column held back is ``trim-route-9``.

Conclusion
----------

Routing the spot's nets again on their first guides does not clear it: the
guides put more routes across the spot than its tracks take, so the remedy
belongs in the global route. None of these runs changed a file of the
project.
