Run pins-3: the pin comparison of both revisions on the RTL of 8f0a1fe
======================================================================

``make compare-pins`` (``scripts/compare_pins.tcl``) on the final databases
of the base revision (``make-4``, signed off by ``signoff-13``) and of the
trimmed revision (``trim-make-4``, signed off by ``trim-signoff-5``),
2026-12-29 14:48, log ``build/logs/pins-3.log``:

.. code-block:: text

   compare_pins: base build/flow/final.odb
   compare_pins: trimmed build/trim/final.odb
   compare_pins: die 500.364 x 112.860 um in the base, 500.364 x 100.956 um trimmed, strip 11.904 um
   compare_pins: 20 south pins, order and 19 spacings compared
   compare_pins: supply VDD, 31 straps on M9 at the same x
   compare_pins: supply VSS, 31 straps on M9 at the same x
   compare_pins: 134 pins on the north edge agree
   compare_pins: 351 pins on the east edge agree
   compare_pins: 101 pins on the west edge agree
   compare_pins: 20 pins on the south edge agree
   compare_pins: table in build/pins/compare_pins.csv
   compare_pins: PASS

The script's failure on a deliberately moved pin and on two swapped south
pins is shown in ``runs/pins-1.rst``. The table is a build output and is
not committed.
