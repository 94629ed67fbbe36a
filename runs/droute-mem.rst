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
