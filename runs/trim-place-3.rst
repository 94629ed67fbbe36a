Run trim-place-3: the trimmed revision with its SRAM row centred, to global routing
====================================================================================

The trimmed revision's stages ran by hand from the base revision's
synthesized netlist (RTL of 0f10588), with the scan chains of cts-12 as the
order to stitch, as in trim-place-2 (``runs/trim-place-2.rst``). Floorplan,
power grid, placement and clock tree ran at 4 threads with the stage scripts
of 240f34a less its clock layer range (M4 to M7 there) and with the balance
procedures still inside ``cts.tcl`` (the move to ``clock_tree.tcl`` gave
the same pads on cts-12's tree); global routing ran with ``groute.tcl`` of
240f34a.

Floorplan: the SRAM row and the head SRAMs now stand at mid-height of the
trimmed core (the base's places are unchanged: the 18 macro places of a
base floorplan with the new script equal those of cts-12's placement).

.. code-block:: text

   trim-place-2  core y 2.406 to 98.796; macro row 24.816 to 66.816; south band 22.410 um, north band 31.980 um
   trim-place-3  core y 2.406 to 98.796; macro row 31.296 to 73.296; south band 28.890 um, north band 25.500 um

The row's bottom is snapped up onto the common grid of rows and M4 tracks
(2.16 um), so the south band keeps 3.4 um more than the north.

.. list-table::
   :header-rows: 1

   * - stage
     - trim-place-2
     - trim-place-3
   * - placement, WNS and TNS
     - -55.1 ps, -433 ps (35 min, 6 threads)
     - -88.4 ps, -236 ps (31 min, 4 threads)
   * - floorplan check
     - PASS
     - PASS
   * - clock tree, clk registers on the estimate
     - 379.4 to 407.5 ps
     - 381.0 to 411.6 ps, 666 pads
   * - hold buffers of the tree stage
     - 1,149
     - 1,106
   * - global routing
     - stopped in extra iteration 21 after 66 min
     - stopped in extra iteration 16 after 40 min

A second global route of the same tree, with ``-allow_congestion`` and 30
extra iterations at 2 threads so that it would end and report, left a total
overflow of 731:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645525        394489           61.11%             1 /  0 / 46
   M3              894656        562956           62.92%             0 /  0 /  0
   M4              928271        566933           61.07%             2 /  0 / 79
   M5              750233        327034           43.59%             1 /  1 /  2
   M6              800654        404331           50.50%             2 /  1 / 345
   M7              556719         60421           10.85%             1 /  5 / 259
   Total          4576058       2316164           50.61%             7 /  7 / 731
   [INFO GRT-0018] Total wirelength: 1629563 um

Against the base's global route (groute-8: 1,347,872 um, 45 to 47% on M2 to
M4, 42% on M6, no overflow), the trimmed revision's route is 21% longer and
fills M2 to M4 to 61 to 63%. 237 of the 238 overflowing cells of the
congestion report are horizontal, and they lie between x = 150 and 225 um
(190 of them) and x = 300 and 375 um (44): in the tiles on either side of
the centre gap, where the buses of all banks on one side meet the centre,
over the whole height including the SRAM row, where only M6 runs
horizontally above the macros. The bands' 11% fewer horizontal tracks meet
unchanged demand there. The next trial held back fewer of the horizontal
layers' tracks in the trimmed revision (M4 and M6 at 0.2 in place of 0.3).

trim-route-1
------------

``groute.tcl`` of 90d71b7 with that change (committed after it) on the
clock tree of trim-place-3, at 6 threads beside other runs:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645525        357448           55.37%             0 /  0 /  0
   M3              894656        489031           54.66%             0 /  0 /  0
   M4             1047558        559491           53.41%             0 /  0 /  0
   M5              750233        277217           36.95%             0 /  0 /  0
   M6              938446        456578           48.65%             0 /  0 /  0
   M7              556719         50987            9.16%             0 /  0 /  0
   Total          4833137       2190752           45.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1516706 um
   [INFO GRT-0303] Global routing runtime = 00:28:05

No overflow after 22 extra iterations; the wire is 12.5% longer than the
base's. The balance on global routes that follows in the same stage went
wrong here:

.. code-block:: text

   flow: clk on global routes, round 1, 19532 registers clocked from 394.7 to 676.9 ps
   flow: round 1 padded 510 tree cells, 535 delay buffers in all
   flow: clk on global routes, round 3, 19532 registers clocked from 633.7 to 723.9 ps
   flow: round 5 padded 176 tree cells, 1796 delay buffers in all
   flow: clk on global routes after the pads, 19532 registers clocked from 696.5 to 731.3 ps
   worst slack max -419.49
   worst slack min -300.66

On the trimmed revision's global routes some branch of the tree arrives at
676.9 ps, 280 ps after the earliest (the estimate had 381.0 to 411.6 ps),
and the balance pads every other branch up to it: 1,796 pads and an
insertion of 731 ps. Timing each clock net of the padded result on the
placement estimate and on its global route (the scratch script of
``runs/clock-route.rst``) names the cause: ``net15189``, the net of a
BUFx16f wire repeater near the root with 3 loads, takes 145.6 ps on its
global route against 48.0 ps estimated, and ``clock_trunk_net_574`` 74.3
against 42.6 ps; over all 4,296 clock nets the mean change is +1.3 ps. The
balance has no bound on how far it pads, and so carries one badly routed
clock net into the whole tree; the latest branch has to be mended at its
route (or the balance bounded) before the trimmed revision goes on. Whether the detailed router copes with 20% held back on M4 and M6
is not yet known: the trimmed revision has not been repaired on global
routes or routed in detail.

The placed picture of this run is ``runs/trim-place.png``: cells reach both
bands' full height, and the south-west and south-east corners stay lighter.
