Run trim-place-2: the trimmed revision on the second freeze, to global routing (stopped)
=========================================================================================

The trimmed revision's stages ran by hand at 6 threads with the stage
scripts of a52d2c8, from the base revision's synthesized netlist (RTL of
0f10588), with the scan chains of the base's clock tree stage of cts-12 (the
base layout that signoff-2 judged) as the order to stitch.

Floorplan: the strip derivation of the specification, reproduced.

.. code-block:: text

   flow: core 496.044 x 108.540 um, aspect 4.57, channel 22.248 um, utilization 49.9%
   flow: trimmed revision, strip 11.904 um (248 M4 pitches), 56.00% over the core less the strip
   flow: trimmed core 496.044 x 96.390 um (357 rows), utilization 56.15%
   flow: trimmed die 500.364 x 100.956 um, 357 rows, south margin 2.406 um

Placement (35 min):

.. code-block:: text

   flow: 1016 SRAM read registers placed beside their pins
   flow: cells fill 46.1% of the rows, placement density 0.561
   flow: 16 chains in the base's order, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1303, 1290, 368 flops
   flow: 103407 cells, 19900 scan flops, 5.1% SLVT
   worst slack max -55.08
   tns max -433.41

The floorplan check (``scripts/check_floorplan.tcl`` with
``FLOW_REVISION=trim``) passes on it: every bank's lane and port on its own
SRAM pair, 16 chains. The picture was ``runs/trim-place.png`` (now trim-place-3's). The placed setup
of -55.1 ps compares with +21.1 ps for the base (place-9): the same logic in
89% of the rows.

Clock tree (29 min): the flow's own tree as in the base.

.. code-block:: text

   flow: clk round 4, 19532 registers clocked from 379.4 to 407.5 ps
   flow: scan chains kept in the base revision's order
   worst slack max -337.99
   worst slack min -52.04
   [INFO RSZ-0032] Inserted 1149 hold buffers.
   worst slack max 0.07
   worst slack min -0.29

Global routing with the base's layer adjustments did not end: after 66
minutes it was in its 21st extra iteration to remove overflow (the base
revision's took 5 minutes and 9 extra iterations) and was stopped, so that
the base revision's sign-off run and CI had the machine. How much overflow
was left is not known, since the router reports it only at the end. The
trimmed revision has no global route, routed layout, views or sign-off run
yet.

Read from the two placed databases afterwards: the trimmed revision keeps the
SRAM row at its distance from the north edge, so the whole cut falls on the
south band of logic.

.. code-block:: text

   base     core y 2.160 to 110.700; macro row 36.720 to 78.720; south band 34.560 um, north band 31.980 um
   trimmed  core y 2.406 to 98.796; macro row 24.816 to 66.816; south band 22.410 um, north band 31.980 um

The south band loses 35% of its height and so of its horizontal tracks,
while the buses between the banks and the centre run along both bands. That,
rather than the layer adjustments alone, is the first suspect for the global
route that did not end; a row placed to give both bands the same share of the
cut (about 27 um each) is the next trial. Neither has been run.
