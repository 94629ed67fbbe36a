Run signoff-12: the base revision's sign-off by make, on make's own layout
=========================================================================

Input: ``build/flow`` as ``make finish FLOW_REVISION=base`` leaves it at
d7e9a24: the stages of ``make-1`` up to detailed routing, ``make-3``'s two
routed ECO rounds and finishing stage, and the repair stage run again by
``base-grepair-1`` (byte for byte ``make-1``'s database). Command:
``make signoff-revision FLOW_REVISION=base FLOW_BUILD=build/flow
SIGNOFF_JOBS=4``, the base half of ``make signoff``, 2026-12-28 03:33 to
04:38, beside the trimmed revision's routed ECO rounds (``trim-make-2``).
It ran no flow stage (every checksum file was unchanged), built the
hand-off views (4 min: databases, GDS, LEF, Liberty of the slow and the fast
corner each in a session of its own, SPEF, netlist, SDC of both modes, pin
file), ran ``signoff run signoff/ganymede_pto.toml -j 4 -D layout=build/flow
--out build/signoff/full`` (55 min, ``drc`` the last to end at 3,230 s) and
the own checks (6 min). 1 h 4 min 47 s in all, 14.5 GB at its peak.

The tool's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 900 s
   PASS  routing      6 of 6 items passed, 2394 s
   PASS  rtl          6 of 6 items passed, 2568 s
   PASS  gatesim      24 of 24 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 3230 s
   PASS  mutants      2 of 2 items passed, 3281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS ganymede_pto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks:

.. code-block:: text

   scan_shift: PASS
   reset_xsim: PASS
   layout_figures: clk slow register insertion (at most 400.0)                 340.3-377.4 ps   PASS
   layout_figures: clk slow register skew (at most 60.0)                              37.1 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                  31.3 ps   PASS
   layout_figures: clk typical clock pin slew (at most 60.0)                          58.3 ps   PASS
   layout_figures: PASS

Every figure of ``report.json`` that ``signoff-11`` recorded is the same
here: setup +9.2 ps (func, SS), hold +3.4 ps (FF), port skew 14.0 ps,
clock-pin slew 43.7 ps at TT, power 87.48 mW, IR drop 1.58%, 0 router and
DRC violations; ``record`` now compares them (30 of 30 within 2%) where
``signoff-11``, run with ``--record``, wrote them.

Result: the base revision's SIGNOFF PASS now comes from a ``make`` target
on ``make``'s own build folder at d7e9a24, with its own checks and hand-off
views. It is not yet one ``make signoff`` from an empty build folder: the
stages were built by ``make-1`` and ``make-3`` at earlier commits whose
stage scripts and inputs match d7e9a24's by checksum.
