Run pins-1: the pin comparison on the first trimmed placement
=============================================================

``scripts/compare_pins.tcl`` (``make compare-pins``) reads the pins of both
revisions, each from its own database, and writes one row for each pin and
supply strap. No routed trimmed database exists yet, so it was run on the
floorplans and placements of ``trim-place-1`` and on the routed base of
``droute-2`` against itself (commit 2868c92).

The placed trimmed revision against the placed base of ``place-7`` passes:

.. code-block:: text

   compare_pins: die 500.364 x 110.700 um in the base, 500.364 x 99.132 um trimmed, strip 11.568 um
   compare_pins: 20 south pins, order and 19 spacings compared
   compare_pins: supply VDD, 31 straps on M9 at the same x
   compare_pins: supply VSS, 31 straps on M9 at the same x
   compare_pins: 134 pins on the north edge agree
   compare_pins: 351 pins on the east edge agree
   compare_pins: 101 pins on the west edge agree
   compare_pins: 20 pins on the south edge agree
   compare_pins: PASS

The routed base against itself passes the same way, with 0.000 um of strip.

Two scratch copies of the trimmed floorplan, each changed by an OpenROAD
script, show that the comparison fails. In the first, ``ring_in_data[3]``
moved up one M4 track on the west edge:

.. code-block:: text

   compare_pins: MISS ring_in_data[3] on the west edge: y 21.792, not 21.840 um from the north edge
   compare_pins: 100 pins on the west edge agree
   compare_pins: FAIL, 1 misses

In the second, ``exp_conn[4]`` and ``exp_conn[5]`` swapped places on the south
edge:

.. code-block:: text

   compare_pins: MISS exp_conn[4] on the south edge: x 247.596, not 246.540 um
   compare_pins: MISS exp_conn[5] on the south edge: x 246.540, not 247.596 um
   compare_pins: MISS the south pins leave the base's order at place 6 from the west: exp_conn[5], exp_conn[4] for exp_conn[4], exp_conn[5]
   compare_pins: FAIL, 3 misses

Both revisions' pins are placed in the floorplan stage, and no later stage
of the flow places pins. The hand-off comparison still has to be run on the
two final databases once the trimmed revision is routed.
