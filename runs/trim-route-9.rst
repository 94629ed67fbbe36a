Run trim-route-9: M6 held back at bank 3's deadline SRAM pin edge alone overflows the trimmed revision's global route
=======================================================================================================================

Diagnosis behind it: in ``trim-route-6``'s database after the repairs on
global routes (``6_groute.odb``), the column from 4 um inside bank 3's
deadline SRAM pin edge to 1 um outside it carries up to 97 M6 guides per
6 um of the row's height (46 62 97 97 85 80 51 over the macro's seven 6 um
windows), where 94 tracks lie in 6 um and 82 of them are free of supply
straps; 3 to 4 um inside each of the other 31 SRAM edges there are at most
90 (bank 2's RTT SRAM, whose edge routed clean). The bank ports' buses from
banks 0 to 3 gather over the macro row toward the centre gap, so the count
rises bank by bank toward bank 3. The detailed route's 30 violations lie at
that one edge (``trim-droute-2``).

Change tried (``groute.tcl``, trimmed revision only): beside the revision's
layer adjustments, ``set_global_routing_region_adjustment`` holds back 40%
of M6 in that one column over the macro's height (192.1 to 197.1 um, y 31.3
to 73.3 um), where ``trim-route-7`` had held back half of M6 over all 16 bank
SRAMs' pin edges. Run by ``make groute FLOW_REVISION=trim`` at 8 threads
from the tree stage of ``trim-place-4``, 23:04 to 23:48:

.. code-block:: text

   flow: M6 holds back 40% of its tracks at bank 3's deadline SRAM pin edge
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 50/50
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645528        359200           55.64%             2 /  0 /  7
   M3              894656        506641           56.63%             0 /  1 /  1
   M4             1047558        585947           55.93%             5 /  0 / 106
   M5              750233        273758           36.49%             1 /  0 /  2
   M6              936759        445150           47.52%             2 /  1 / 169
   M7              556719         83159           14.94%             1 /  2 / 142
   Total          4831453       2253855           46.65%            11 /  4 / 427
   [ERROR GRT-0116] Global routing finished with congestion.

427 overflows after 50 extra iterations, against none after 20 without the
column (``trim-route-6``), 454 with half of M6 held back at 16 columns and
505 with 30% (``trim-route-7``, ``trim-route-8``). Taking a few tracks from
one column is enough to keep the router's congestion iterations from
settling anywhere on the trimmed outline, whose global route without them
only just closes. The change was reverted; its text is kept in this record
only.

The same database showed a second cause: before the repairs on global
routes (``6_1_route.odb`` of ``trim-route-6``) the column carries 47 to 64
M6 guides per 6 um, after them up to 97. That repair session opens its
incremental route on a database read from disk, and no congestion report or
error came from it where its routes passed the column's capacity, so it may
route the nets that the repairs change without the congestion that the
global route saw.
``trim-grepair-1`` (``runs/trim-grepair-1.rst``) runs the repairs after a
global route of the whole design in the same session to find out.
