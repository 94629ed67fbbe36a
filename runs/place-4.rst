Run place-4: the 4.5:1 outline
==============================

Commit c6d8445: per-lane copies of the configuration registers, the smaller
bank port and pending set, and a floorplan whose width follows from a 4.5:1
outline at 50% utilization. Synthesis, floorplan and power grid ran in full.
The timing-driven placement was stopped unfinished at landing, and the
placement below is the quick mode that CI runs (global placement without the
timing-driven passes, then the same buffering, repair and legalization).

.. code-block:: text

   flow: cell area 14933.5 um2 with scan flops, macro area 11411.4 um2
   flow: tile 55.728 um, macro row 495.936 um, centre gap 30.132 um
   flow: core 496.044 x 106.380 um, aspect 4.66, channel 22.248 um, utilization 49.9%
   worst slack max -530.52
   tns max -192900.66
   flow: 103849 cells, 19575 scan flops, 10.5% SLVT
   check_floorplan: core 496.04 x 106.38 um, utilization 52.0%
   check_floorplan: core aspect 4.66
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (648a28b, 416 um core, timing-driven)
     - place-4 (c6d8445, 4.5:1, quick)
   * - cells
     - 114,926
     - 103,849
   * - scan flops
     - 22,619
     - 19,575
   * - WNS / TNS (ps)
     - +8.7 / 0
     - -530.5 / -192,901
   * - SLVT
     - 6.0%
     - 10.5%

The two slacks are not comparable: place-4 skipped the timing-driven passes,
and its paths have not been read. The next run is the timing-driven placement
of this commit, whose paths decide whether the longer outline needs more
pipelining across the bank row.
