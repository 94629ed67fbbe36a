Runs droute-mem-1 and droute-mem-2: what the detailed router's memory follows
===============================================================================

droute-2 peaked at 44.9 GB of the machine's 47 GB at 8 threads (41.0 GB at
the end of its first iteration), and droute-1 took 46 GB at 12 threads, so
the thread count does not set it. Both trials below restarted the detailed
route of droute-2 from the same ``6_groute.odb`` (grepair-3) with the stage's
script and were stopped once the first iteration had passed the point
compared. The router's own lines give the memory:

.. code-block:: text

   droute-2, 8 threads (fill placed first)
       Completing 10% with 0 violations.   elapsed time = 00:03:32, memory = 14354.76 (MB).
       Completing 20% with 0 violations.   elapsed time = 00:08:44, memory = 28174.95 (MB).
   droute-mem-1, 8 threads, MALLOC_ARENA_MAX=2 (fill placed first)
       Completing 10% with 0 violations.   elapsed time = 00:08:16, memory = 14776.17 (MB).
   droute-mem-2, 4 threads, no fill before routing
       Completing 10% with 0 violations.   elapsed time = 00:05:35, memory = 12953.75 (MB).
       Completing 20% with 0 violations.   elapsed time = 00:13:37, memory = 25661.72 (MB).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - memory at 10% / 20% of the first iteration
     - finding
   * - droute-2
     - none
     - 14.4 / 28.2 GB
     - grows with the share of the die routed
   * - droute-mem-1
     - two allocator arenas in place of one a thread
     - 14.8 GB / not reached
     - not allocator fragmentation
   * - droute-mem-2
     - the 166,000 decap and fill cells left out
     - 13.0 / 25.7 GB
     - the fill takes about a tenth

The memory rises in step with the part of the die that the first iteration
has routed, for every setting tried, so it follows what the router keeps for
each routed region and not the threads, the allocator or the fill. The decap
cells carry M1 inside the cell and stay ahead of routing. The cause was not
found in this session. Until it is, the base and trimmed revisions route one
after the other, and nothing else large runs beside a detailed route. Both
trials were run while placement and clock tree trials ran beside them, so
their times are not comparable.

droute-3: the same stage on the placement of the second freeze
---------------------------------------------------------------

droute-3 routed grepair-7 (``runs/route-4.rst``) with the stage script of
2044c9c at 8 threads, the fill placed first as before. The router's own
lines, and the peak from ``/usr/bin/time -v``:

.. code-block:: text

   Completing 10% with 30771 violations.  elapsed time = 00:01:35, memory = 21592.22 (MB).   (first optimization iteration)
   Completing 100% with 18839 violations. elapsed time = 00:24:41, memory = 21006.23 (MB).   (iteration 0)
   Completing 100% with 2438 violations.  (iteration 1)
   Completing 100% with 1168 violations.  (iteration 2)
   Completing 100% with 53 violations.    (iteration 3)
   Completing 100% with 3 violations.     (iteration 4)
   Completing 100% with 0 violations.     (iteration 5)
   Total wire length = 1125540 um.
   Total number of vias = 1240313.
   flow: 0 routing violations left
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:14:32
   Maximum resident set size (kbytes): 22892664

The memory stood at 17 to 22 GB through the whole run, and the route took
1 h 15 min with no violation left, where droute-2 took 2 h 31 min and 44.9
GB and left 7 violations after its seventh iteration. Threads, fill and
script were the same. What changed is the design under the router: the
second freeze's netlist (19,900 flops, 259 RTL clock gates, 109,971 logic
cells at the end) on the placement of place-9, whose cells spread over the
whole core at a density of 0.492, where droute-2 routed the first freeze on
a placement packed into a lens around the centre at 0.60 (``runs/place-9.rst``).
The router's memory followed the crowding of the region it had routed, and
a placement without the lens holds it at half. This is read from the two
runs, not from a run that changed one thing alone. With 23 GB at peak, a
detailed route of each revision can run side by side on this machine.
