Run signoff-13: the base revision's sign-off on make-4's layout (RTL 8f0a1fe)
============================================================================

Input: ``build/flow`` as ``make-4`` left it (final database, GDS and
hand-off views of the base revision built by ``make`` on the RTL of
8f0a1fe, flow de65f60). Command: ``signoff run signoff/ganymede_pto.toml
-j 6 -D layout=build/flow --out build/signoff/full --record``, 2026-12-29
03:27 to 04:56 (1 h 29 min), beside the trimmed revision's detailed route
and first routed ECO round (8 threads, ``trim-make-4``). With ``--record``
the tool wrote this run's figures to ``runs/signoff.csv`` and did not
compare them (``record`` N/A). The own checks (``make own-checks
FLOW_REVISION=base CHECKS_THREADS=1``, 03:27 to 03:42) ran beside it; they
are named ``own-5`` below.

The tool's verdict lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1438 s
   PASS  exceptions   3 of 3 items passed, 3417 s
   PASS  routing      6 of 6 items passed, 3742 s
   PASS  rtl          6 of 6 items passed, 4477 s
   PASS  gatesim      24 of 24 items passed, 4628 s
   PASS  drc          3 of 3 items passed, 5204 s
   PASS  mutants      2 of 2 items passed, 5363 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ganymede_pto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from ``build/signoff/full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +13.98 ps / +170.1 ps / +247.4 ps
   * - output ports, setup at SS (worst)
     - +45.1 ps, ``u_cmd.conn_q[6]`` to ``cmd_rsp_conn[6]``
   * - hold, func and shift, FF / TT / SS
     - +3.13 ps / +9.84 ps / +14.18 ps
   * - port skew, clock-pin slew (sign-off)
     - 15.2 ps, 47.9 ps
   * - slew
     - 0 pins over; worst 0.3174 ns at FF against 0.32 ns, the SE pin of
       ``g_bank[6].u_lane.u_stage4_gate``
   * - router violations, DRC, LVS
     - 0, 0 (3 of 3), 7 of 7 items
   * - IR drop
     - VDD 1.58% (11.1 mV), VSS 1.49% (10.5 mV), at the wheel's SRAM
   * - power at TT on the workload
     - 87.42 mW (SRAMs 65.95 mW, clock 11.08 mW, leakage 2.54 mW)
   * - cells placed, cell area, wire length, vias
     - 108,720; 16,481.8 um2; 1,092,049 um; 1,251,008
   * - utilization with taps
     - 52.16%
   * - synthesized cells (the tool's own synthesis), registers
     - 103,651; 19,923
   * - bench, coverage, mutants
     - 16 of 16; lines and branches 100%; mutants 100% (all and control)

The own checks (``own-5``, ``build/logs/base-own-5.log``):

.. code-block:: text

   scan_shift: PASS
   reset_xsim: PASS
   layout_figures: utilization of the netlist (48.0 to 52.0 %)                       49.87 %    PASS
   layout_figures: SLVT share of 108720 cells (at most 32.0 %)                        4.70 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)                 340.9-383.3 ps   PASS
   layout_figures: clk slow register skew (at most 60.0)                              42.4 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                  32.3 ps   PASS
   layout_figures: clk typical clock pin slew (at most 60.0)                          58.0 ps   PASS
   layout_figures: ring_clk slow register skew (at most 60.0)                         16.5 ps   PASS
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     41.1 ps   PASS
   layout_figures: PASS

At the slow corner, which the check reports without a limit, 142 of the
27,318 clk tree pins have a slew over 60 ps (86.6 ps at most, at
``clock_early_buffer_1/Y``).

Result: SIGNOFF PASS for ``ganymede_pto`` on the layout that ``make``
built from the RTL of 8f0a1fe, and every own check passes. What this does
not show: ``make signoff`` has not run in one piece from an empty build
folder; the first routed ECO round's database was renamed by hand after its
session ended (``make-4``).
