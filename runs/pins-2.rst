Run pins-2: the pin comparison on both routed revisions
========================================================

``scripts/compare_pins.tcl`` (``make compare-pins``) on the final databases
of the base (eco-11, judged by signoff-5) and of the trimmed revision
(trim-droute-1), both written by ``finish.tcl``:

.. code-block:: text

   compare_pins: base build/r8f/final.odb
   compare_pins: trimmed build/trim7/final.odb
   compare_pins: die 500.364 x 112.860 um in the base, 500.364 x 100.956 um trimmed, strip 11.904 um
   compare_pins: 20 south pins, order and 19 spacings compared
   compare_pins: supply VDD, 31 straps on M9 at the same x
   compare_pins: supply VSS, 31 straps on M9 at the same x
   compare_pins: 134 pins on the north edge agree
   compare_pins: 351 pins on the east edge agree
   compare_pins: 101 pins on the west edge agree
   compare_pins: 20 pins on the south edge agree
   compare_pins: table in build/pins/compare_pins_routed.csv
   compare_pins: PASS

The strip is 11.904 um (248 M4 pitches), as the specification derives. The
script's failure on a deliberately moved pin and on two swapped south pins
is shown in ``runs/pins-1.rst``. The table itself is a build output and is
not committed.
