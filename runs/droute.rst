Run droute-1: fill and detailed routing of grepair-2
=====================================================

droute-1 ran ``flow/scripts/droute.tcl`` of commit 47bd21f on the grepair-2
database, with 12 threads: fill (161,592 decap and fill cells in both
threshold voltages) before routing, then ``detailed_route`` on M2 to M7 with
the default 64 iterations. Figures are from the run's log,
``build/flow/droute_run1.out``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35320.   (iteration 0, 30.6 min)
   [INFO DRT-0199]   Number of violations = 4415.    (iteration 1, 34.4 min)
   [INFO DRT-0199]   Number of violations = 2849.    (iteration 2, 18.1 min)
   [INFO DRT-0199]   Number of violations = 365.     (iteration 3, 8.0 min)
   [INFO DRT-0199]   Number of violations = 266.     (iteration 4)
   [INFO DRT-0199]   Number of violations = 259.     (iterations 7 to 14)
   [INFO DRT-0199]   Number of violations = 258.     (iteration 21)
   [INFO DRT-0199]   Number of violations = 232.     (iteration 29)
   Total wire length = 1093867 um.                    (after iteration 1)
   peak = 46320.12 (MB)

The run was stopped in its 30th iteration, 2 h 20 min in, with 232
violations. Iterations then took 1.5 to 2.7 minutes each, so the remaining 34
would have run past the end of the working window, and the router writes its
database only at the end: droute-1 left no routed database. ``droute.tcl``
now ends the router after 20 iterations, so that a run that stops improving
still hands its database to the routed ECO and the routing check.

Memory. The router's resident size reached 46 GB of the machine's 47 GB in
iterations 1 and 2. Nothing else could run beside it; a CI check of the
commit that had been started beside it was stopped to keep the router alive.
Routing this design with 12 threads leaves no margin, and a later run should
use 8.

Diagnosis. From iteration 7 the count stays at 259. The router's report of
iteration 10 (``7_droute_drc.rpt-10.rpt``) puts all of them at the west edge of
the wheel's SRAM ``u_head2_sram`` (x = 242.9 um, y = 57 to 63 um), between
its own pin nets:

.. code-block:: text

   141 Lef58EolKeepOut    60 Lef58CutSpacingTable    43 Short
    10 Metal Spacing       3 Lef58SpacingEndOfLine    2 Cut Short
   215 on u_wheel.head2_wdata[*], 201 on u_wheel.head2_rdata[*],
    10 on u_wheel.head2_addr[*], 8 on u_wheel.u_head2_sram.ce, the rest on
    the nets of the buffers beside those pins

The 64x28 SRAM is 14.63 by 6.0 um and carries all 66 signal pins on M4 along
its 6 um west edge, one on nearly every M4 track. ``u_head2_sram`` is placed
unmirrored, so its pins face west into the centre gap, and the violations
lie on M5 and V4 in one column at that pin edge, x = 242.9 um. Its twin
``u_head3_sram`` is mirrored, faces east, and none of its nets is in the
report. The bank SRAMs, with longer pin edges, show no violation either. Read
from the grepair-2 database, the two edges look alike: 56 cells stand within
3 um of the head2 pin edge and 46 of the head3 edge, and the nearest M5 supply
straps lie 2.6 um west of the head2 edge (x = 240.0 to 240.3 um) and 1.0 um
west of the head3 edge.

Cause. The SRAM's pins are M4 bars 24 nm tall on a 48 nm pitch, whose
centres lie 60 nm above the macro's origin plus a whole number of pitches,
and the M4 tracks lie 12 nm above each multiple of 48 nm. A macro therefore
has its pins on the tracks only when its origin is a multiple of 48 nm.
Every bank SRAM stands at y = 34.56 um and ``u_head3_sram`` at 47.52 um, both
multiples, but the floorplan snapped ``u_head2_sram`` to the row grid alone,
at y = 57.51 um, 6 nm off the M4 grid. Each of its 66 pins was then reached
by a wire off its own track, which ran into the next pin's end-of-line
keep-out and cut spacing.

Fix. The floorplan now places every macro on a multiple of 2.16 um, the
common pitch of the rows (0.27 um) and the M4 tracks, which moves
``u_head2_sram`` to y = 58.32 um. The floorplan check fails on any macro
signal pin that is not centred on a track of its layer; on the place-6
database it reports 65 pins of ``u_head2_sram`` off the M4 tracks, and on the
new floorplan none. The change needs placement, the clock tree and routing
again.
