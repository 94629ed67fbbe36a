Run place-6: placement with the pins on their tracks
=====================================================

Commit c9d6382: the east and west pins now lie along their M4 tracks inside
the die, and stitching removes the buffers that drove the scan-out ports
before. Floorplan, power grid and timing-driven placement ran again from the
synthesized netlist of run place-5, on 8 threads in 33 minutes.

.. code-block:: text

   flow: 16 chains, 1281 flops at most on clk and 368 on ring_clk
   worst slack max 2.25
   tns max 0.00
   flow: 98804 cells, 19575 scan flops, 6.0% SLVT
   check_floorplan: core 496.04 x 106.38 um, utilization 50.6%
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - WNS / TNS (ps)
     - +17.2 / 0
     - +2.2 / 0
   * - cells
     - 98,776
     - 98,804
   * - east pins inside the die
     - 209 of 351
     - 351 of 351

The worst path is still the configuration register that synthesis shares
between the lanes, ``g_bank[0].init_rtt_q[14]`` to bank 7's timeout stage,
27 levels across 400 um. It meets timing at placement and is left to the
repairs after the clock tree.
