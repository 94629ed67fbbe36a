Run make-1: the base revision built with make from an empty build folder
=========================================================================

The build folder of every earlier layout was lost with its machine, so the
base was built again by ``make finish`` from an empty ``build/``, on the
committed flow of 40a2cf4 (the records of d51ab7e change no flow file), at
the flow's pinned 8 threads. Apart from the trimmed revision's placement
and global routing beside it (from 10:07), nothing else ran on the machine
until the finishing stage; CI ran beside synthesis and placement. Stage
names in ``runs/runs.csv``: place-10, cts-16, groute-12, grepair-12,
droute-7, eco-14 (first ECO round) and eco-15 (second round), all from the
stage logs of the build.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 4 min
     - scan-inserted placement input of 103,095 cells
   * - floorplan, power grid
     - 2 min
     -
   * - placement (place-10)
     - 25 min
     - setup +19.95 ps on the estimate; 5.1% SLVT; density 0.492
   * - clock tree (cts-16)
     - 10 min
     - clk 361.7 to 392.4 ps at SS on the estimate after 737 pads; SRAMs
       264.0 to 301.7 ps; 618 hold buffers
   * - global routing (groute-12)
     - 14 min
     - 1,342,258 um; clk on global routes 352.3 to 401.6 ps before the
       pads, 382.2 to 413.4 ps after 1,275 pads; SRAMs 281.8 to 297.7 ps
   * - repairs on global routes (grepair-12)
     - 10 min
     - setup -25.6 ps (TNS -222 ps; worst bank 5's deadline SRAM write
       data), hold +5.0 ps; 340 slew buffers, 701 hold buffers
   * - detailed routing (droute-7)
     - 32 min (route 28 min; 22.4 GB)
     - 0 violations after 8 iterations; 1,108,204 um, 1,270,014 vias
   * - ECO round 1 (eco-14)
     - 42 min (whole route 28 min; 22.6 GB)
     - see below
   * - ECO round 2 (eco-15)
     - 47 min (whole route 28 min; 22.8 GB)
     - see below
   * - finishing stage and GDS
     - 3 min
     -

From synthesis to GDS: 3 h 8 min, where the records of the earlier layouts
gave about 6 h for the same stages at 3 to 8 threads beside other runs.

ECO rounds, from ``build/flow/8_eco.log``, ``9_eco.log`` and the stage's
output:

.. code-block:: text

   eco-14  routed setup slack -7.8 ps, hold slack -2.4 ps
           44 pins over their slew limit with scan_en free
           61 of 61 clk trunk cells to SLVT: latest register 412.2 ps before, 377.7 ps after
           with the trunk in SLVT setup slack 0.4 ps, hold slack 0.1 ps
           11 buffers split the loads of nets over their slew limit
           repair_design: 54 buffers in 89 nets; no setup miss; 5 hold buffers
           161 new, resized or moved cells; whole route: 0 violations
           after the ECO setup slack -1.2 ps, hold slack 3.4 ps
           11 pins over their slew limit with scan_en free
   eco-15  latest clk register at 376.9 ps, within 390.0 ps; the trunk keeps its cells
           2 buffers split the loads of nets over their slew limit
           1 delay pad ahead of g_bank[1].u_queue.g_body[0].u_entry_gate.u_cell_clone_755
             (15 registers, worst setup -1.2 ps)
           repair_design: 15 buffers in 53 nets; no setup miss; 3 hold buffers
           30 new, resized or moved cells; 58 nets to route again
           the route of the changed nets stopped:
             Pin g_bank[3].u_lane.op45[1]$_DFF_P_/SE does not have access point
           whole route: 0 violations
           after the ECO setup slack 0.7 ps, hold slack 4.2 ps
           13 pins over their slew limit with scan_en free

.. list-table::
   :header-rows: 1

   * - class, flow's own extraction
     - droute-7
     - eco-14
     - eco-15
   * - setup, SS
     - -7.8 ps
     - -1.2 ps
     - +0.7 ps
   * - hold
     - -2.4 ps
     - +3.4 ps
     - +4.2 ps
   * - pins over the slew limit (scan_en free)
     - 44
     - 11
     - 13
   * - latest clk register, SS
     - 412.2 ps
     - 376.9 ps
     - (layout figures below)

The 13 slew pins that eco-15 leaves, listed on its extraction with
``report_check_types -max_slew -violators`` (a scratch session, not a flow
stage): the SE pins of ten flops of bank 1's port and one of bank 0's lane
(up to 338.1 ps against 320 ps), the inputs of two repair buffers
(``wire14717``, ``wire14715``) and one SE pin in the wheel (322.0 ps). The
worst net, ``net14690``, is a scan enable net driven by a BUFx24 repair
buffer with 56 loads. Each ECO round's whole route moves such nets again,
so a round that repairs slew and then routes every net does not converge to
0; the second round meant to route its changed nets alone, and fell back to
the whole route on DRT-1231 at an unchanged flop's SE pin, as in eco-9 and
eco-10. The scan enable's tree needs a lower fanout before routing.

Hold buffers in all: 618 in the tree stage, 701 on global routes, 8 in the
ECO rounds: 1,327, where a balanced tree should need a few hundred.

Own checks on ``build/flow/final.odb`` (``make own-checks``, exit 0): scan
shift passes (16 chains, 19,900 flops); four-state reset passes; layout
figures pass every bar:

.. code-block:: text

   utilization of the netlist (48.0 to 52.0 %)                       49.86 %    PASS
   SLVT share of 108635 cells (at most 32.0 %)                        4.96 %    PASS
   clk slow register insertion (at most 400.0)                 338.6-379.0 ps   PASS
   clk slow register skew (at most 60.0)                              40.3 ps   PASS
   clk slow SRAM insertion (at most 400.0)                     263.2-292.2 ps   PASS
   clk slow SRAM skew (at most 60.0)                                  29.0 ps   PASS
   clk typical clock pin slew (at most 60.0)                          58.3 ps   PASS
   ring_clk slow register insertion (at most 400.0)            254.7-275.4 ps   PASS
   ring_clk slow register skew (at most 60.0)                         20.7 ps   PASS
   ring_clk typical clock pin slew (at most 60.0)                     56.2 ps   PASS
   register clock pins on no clock tree                                  0      PASS
   SRAM clock pins on a clock tree (of 18)                              18      PASS
   layout_figures: PASS

The clock-pin slew at SS, which the plan does not bound, is 87.1 ps at
``clock_early_buffer_17/Y`` (89 pins over 60 ps at SS, none at TT).

``runs/final.png`` is this layout's picture (``make picture``).
