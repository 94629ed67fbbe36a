Run trim-droute-5: the trimmed revision routes clean after the repairs of trim-grepair-2
=========================================================================================

Input: ``6_groute.odb`` of ``trim-grepair-2`` (the repairs on global routes
after a global route of the whole design in their own session, M4 and M6
holding back 10%). ``droute.tcl`` of 1737389 (rows filled, then the router
for at most 20 iterations), a copy that sources the stage's ``setup.tcl``
and ``fill.tcl`` by absolute path, 8 threads, scratch folder, 00:36 to
01:12.

.. code-block:: text

   counts of the iterations: 35167 4718 3156 86 19 16 0
   [INFO DRT-0267] cpu time = 03:53:17, elapsed time = 00:31:46, memory = 19623.90 (MB), peak = 22124.88 (MB)
   Total wire length = 1201069 um.
   Total number of vias = 1352662.
   flow: 0 routing violations left
   flow: wrote build/hot6/7_droute.odb

.. list-table::
   :header-rows: 1

   * - Run
     - after iteration 4
     - left
     - routing time
     - wire, vias
   * - ``trim-droute-2`` (the flow's repairs)
     - 100
     - 30 after 20 iterations, at bank 3's deadline SRAM pin edge
     - 98 min
     - 1,214,732 um, 1,385,137
   * - ``trim-droute-5`` (``trim-grepair-2``'s repairs)
     - 19
     - 0 after 7 iterations
     - 32 min
     - 1,201,069 um, 1,352,662

The spot is gone and the route took a third of the time. The change
goes into ``grepair.tcl`` for the trimmed revision only: a global route of
the whole design in the repair session before the repairs, with M4 and M6
holding back 10%. ``make`` runs that stage at 8 threads where this scratch
run's repairs ran at 4, so its database is ``make``'s to rebuild, not this
one; the routed ECO rounds, sign-off run and views of the trimmed revision
follow from it.
