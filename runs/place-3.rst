Run place-3: first placement of the complete RTL
================================================

The RTL of commit 648a28b was synthesized (ORFS, flat, LVT then SLVT, clock
gates by Yosys ``clockgate``), floorplanned with the plan's fixed 416 um macro
row, and placed with timing-driven global placement, port buffers, repair and
legalization. Timing is at SS with ideal clocks, 5% OCV, 10% on the SRAMs and
40 ps of setup uncertainty, from placement parasitics. Hold, the clock tree and
routing were not run.

.. code-block:: text

   flow: cell area 17229.4 um2 with scan flops, macro area 11411.4 um2
   flow: core 416.016 x 137.700 um, utilization 50.0%
   flow: 16 chains, 1484 flops at most on clk and 368 on ring_clk
   worst slack max 8.66
   tns max 0.00
   flow: 114926 cells, 22619 scan flops, 6.0% SLVT

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (wheel in progress)
     - place-3 (648a28b)
   * - WNS / TNS (ps)
     - -65.7 / -2,343
     - +8.7 / 0
   * - cells
     - 108,898
     - 114,926
   * - core
     - 416 x 137 um
     - 416 x 138 um

Every one of the 40 worst paths starts at one core-domain configuration
register (``u_ring.u_cfg_core.init_rtt_q``, in place-1 ``gran_q``) and ends in
the probe-timeout and loss-delay stage of a lane, 28 to 32 levels deep. About
300 ps of the cycle goes into buffering that single register across the die.
Each lane now takes its own registered copy of both configuration values,
which are quasi-static (commit 34fd66b). That change has not yet been placed.

The cell area is about twice the plan's estimate, so the plan's fixed 416 um
macro row gave a 3.0:1 outline instead of the specification's 4.5:1. The
floorplan now derives the width from the outline's proportions at 50%
utilization, and the bank channels take the extra width. On commit 34fd66b
that gives a core of 496 x 106 um (4.66:1, 49.9%) with 22.2 um channels, seen
in the floorplan of run place-4, whose placement was stopped unfinished.

The picture in ``runs/place.png`` is this run's placed database.
