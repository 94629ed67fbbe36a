Run trim-signoff-4: the trimmed revision through make signoff-trim
====================================================================

Input: the layout of ``trim-make-3`` in ``build/trim``, unchanged since
``trim-signoff-3``, and ``runs/signoff.csv`` with that run's figures.
Command: ``make signoff-trim SIGNOFF_JOBS=8`` at 13ab1cc, 2026-12-28 07:26
to 07:56, 30 min 9 s: no flow stage or view ran again (every checksum
unchanged), then ``signoff run signoff/ganymede_pto_trim.toml -j 8 -D
layout=build/trim --out build/signoff/trim``, the own checks and
``make compare-pins``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS ganymede_pto_trim: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_shift: PASS
   reset_xsim: PASS
   layout_figures: utilization of the netlist (48.0 to 52.0 %)                       56.15 %    FAIL
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     65.0 ps   FAIL
   layout_figures: FAIL, 2 figures missed or could not be measured
   compare_pins: PASS

The sign-off tool's verdict is that of ``trim-signoff-3``, now with
``record`` compared (30 of 30 figures within 2%).

The layout figures judged the trimmed revision's utilization against the
base's 48 to 52% where ``make own-checks FLOW_REVISION=trim`` run alone
(``trim-own-3``) had used 54 to 58%. The cause is in ``flow/checks.mk``: the
outer make of ``make signoff-trim`` is a base-revision make, which exports
``LAYOUT_UTILIZATION`` and ``LAYOUT_NETLIST`` empty, and the trimmed
revision's ``?=`` kept the empty values, so the script fell back to its
default of 50%. Since this record's commit an empty value counts as unset.
Seen on the fix: ``env LAYOUT_UTILIZATION= LAYOUT_NETLIST= make
layout-figures FLOW_REVISION=trim`` (08:03) judged 56.15% against 54 to 58%
(PASS), with the ring_clk clock-pin slew (65.0 ps) its one miss, as in
``trim-own-3``. ``make signoff`` of both revisions runs the trimmed checks
from a base-revision make too, so it had the same fault.
