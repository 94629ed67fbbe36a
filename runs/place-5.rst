Run place-5: timing-driven placement of the 4.5:1 outline
=========================================================

Commit f98eca3 (RTL of c6d8445), full flow from synthesis: the per-lane
configuration copies, the smaller bank port and pending set, and the 496.0 x
106.4 um core. Global placement was timing driven, followed by port buffering,
design repair and legalization, all at the slow corner with 5% OCV, 10% on the
SRAMs and 40 ps of setup uncertainty. It took 33 minutes on 8 threads.

.. code-block:: text

   flow: core 496.044 x 106.380 um, aspect 4.66, channel 22.248 um, utilization 49.9%
   [INFO GPL-0106] Timing-driven: worst slack -2.5e-09
   flow: 16 chains, 1281 flops at most on clk and 368 on ring_clk
   worst slack max 17.17
   tns max 0.00
   flow: 98776 cells, 19575 scan flops, 6.0% SLVT
   check_floorplan: core 496.04 x 106.38 um, utilization 50.6%
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (648a28b, 416 um core)
     - place-5 (c6d8445 RTL, 496 um core)
   * - cells
     - 114,926
     - 98,776
   * - scan flops
     - 22,619
     - 19,575
   * - WNS / TNS (ps)
     - +8.7 / 0
     - +17.2 / 0
   * - SLVT
     - 6.0%
     - 6.0%
   * - utilization after placement
     - 50.8%
     - 50.6%

The longer outline did not cost timing. The worst paths still run from the
configuration registers to the lanes' timeout stage, 25 logic levels long:

.. code-block:: text

      slack levels  startpoint                      endpoint
       17.2     25  g_bank[0].gran_q[6]$_DFF_P_/QN  g_bank[7].u_lane.pto5[26]$_SDFF_PN0_/D
       27.0     19  u_wheel.s4_slot[0]$_DFFE_PN_/QN u_wheel.post_valid[1]$_SDFF_PP0_/D
       40.6     19  u_cmd.conn_q[2]$_DFFE_PP_/QN    g_bank[0].u_queue.g_body[4].entry[36]$_DFFE_PP_/D

Synthesis merged the eight per-lane copies of granularity and initial RTT into
the copy of bank 0, since they always hold equal values, so bank 7's lane
still reads a register 400 um away. The path meets timing with 17 ps to spare
and is left as it is. The placed cell count, 98,776, is about twice the plan's
50,000 and under the specification's ceiling of 100,000.

Not run here: clock tree, routing and hold, which the later runs cover.
