Run trim-place-1: floorplan, power grid and quick placement of the trimmed revision
===================================================================================

The first build of the trimmed revision, on the tree of commit 2868c92, from
the synthesized netlist of the base revision that runs place-7 to droute-2
used (RTL of c6d8445). Floorplan, power grid and placement without the
timing-driven passes, as CI places, ran on 4 threads in about 9 minutes:

.. code-block:: text

   make place FLOW_REVISION=trim FLOW_PLACE_MODE=quick FLOW_THREADS=4

The floorplan derives the strip from the netlist and reproduces the figures
of the specification (Floorplan, Outline at RTL freeze):

.. code-block:: text

   flow: core 496.044 x 106.380 um, aspect 4.66, channel 22.248 um, utilization 49.9%
   flow: trimmed revision, strip 11.568 um (241 M4 pitches), 56.02% over the core less the strip
   flow: trimmed core 496.044 x 94.770 um (351 rows), utilization 56.04%
   [WARNING IFP-0028] Core area lower left (2.160, 2.202) snapped to (2.160, 2.430).
   flow: trimmed die 500.364 x 99.132 um, 351 rows, south margin 2.202 um
   flow: 18 macros placed legally

The first attempt stopped at the macro check. ``initialize_floorplan`` snaps
the core's corner to whole rows counted from the die's south edge
(IFP-0028), so the core started at 2.430 um with 350 rows and the macros,
which keep their distance from the north edge, stood off the rows. The floorplan now makes the rows again from the
south margin up, each with the orientation of the base row in its place.
For the same reason the platform's track offsets, which count from the south
edge, are moved back by the strip in the trimmed die. Without that, the rows
would sit 0.042 um off the M2 track pattern.

A dump of both floorplans in the north-west corner's frame matched exactly
for the 18 macros, the north, east and west pins and the tracks of every
layer, and every row of the trimmed core is a base row with the same
orientation. The base floorplan made by the changed script matched
``build/flow/2_floorplan.odb`` exactly. The floorplan of the trimmed revision
was repeated with the committed script, which differs only in one log line,
and gave the same geometry.

.. code-block:: text

   flow: 16 chains, 1281 flops at most on clk and 368 on ring_clk
   worst slack max -663.92
   tns max -499660.41
   flow: 104298 cells, 19575 scan flops, 10.4% SLVT
   check_floorplan: trim revision, build/trim_dev/trim/4_place.odb
   check_floorplan: core 496.04 x 94.77 um, utilization 58.6%
   check_floorplan: core aspect 5.23
   check_floorplan: margins 2.160 um north, 2.202 um south
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - base, place-4 (quick)
     - trimmed, trim-place-1 (quick)
   * - core
     - 496.04 x 106.38 um
     - 496.04 x 94.77 um
   * - utilization, netlist over the core
     - 49.9%
     - 56.04%
   * - utilization after placement
     - 52.0%
     - 58.6%
   * - WNS / TNS (ps)
     - -530.5 / -192,901
     - -663.9 / -499,660
   * - SLVT share
     - 10.5%
     - 10.4%

The floorplan check now holds the trimmed revision to 56% within 3 points
and to its margins, and the base to 50% and its proportions. Run on the
trimmed placement as if it were the base, it fails as it should:

.. code-block:: text

   check_floorplan: MISS utilization 58.6% is not within 3 points of 50%
   check_floorplan: MISS core aspect 5.23 is not within 4.2 to 4.8
   check_floorplan: MISS south margin 2.202 um differs from the north margin
   check_floorplan: FAIL, 3 misses

The early sign-off run of the trimmed configuration on this placement
(``signoff run signoff/ganymede_pto_trim.toml --early``, with the base
netlist's folder given by ``-D base=``) passed placement,
exceptions, constrained and sdc, with SIGNOFF PARTIAL. Its lock check was
not applicable in the scratch checkout, which has no locked files beside it.

The layout figures of the trimmed revision (``make layout-figures
FLOW_REVISION=trim`` on this placement) judge the netlist at its 56% target.
The clock figures fail, since the placed design has no clock tree yet:

.. code-block:: text

   layout_figures: utilization of the netlist (54.0 to 58.0 %)                       56.04 %    PASS
   layout_figures: utilization of the layout with taps                               58.60 %    info
   layout_figures: SLVT share of 104298 cells (at most 32.0 %)                       10.39 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)              4147.2-13514.0 ps   FAIL

Placement with 58.6% sits 0.4 points below the floorplan check's upper bound. The
quick placement leaves the timing-driven passes out, so its slack says
nothing about the trimmed revision's timing. Timing-driven placement, the
clock tree, routing and every sign-off check of the trimmed revision have
not been run.
