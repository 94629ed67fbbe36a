Run trim-signoff-5: the trimmed revision's sign-off on trim-make-4's layout (RTL 8f0a1fe)
=========================================================================================

Input: ``build/trim`` as ``trim-make-4`` left it (final database, GDS and
hand-off views of the trimmed revision built by ``make`` from the base
revision's synthesized netlist and clock tree of ``make-4``, RTL 8f0a1fe,
flow de65f60). Command: ``signoff run signoff/ganymede_pto_trim.toml -j 8
-D layout=build/trim --out build/signoff/trim --record``, 2026-12-29 14:36
to 15:37 (1 h 1 min). With ``--record`` the tool wrote this run's figures to
``runs/signoff.csv`` and did not compare them (``record`` N/A). Beside it:
``make own-checks FLOW_REVISION=trim CHECKS_THREADS=2`` (14:36 to 14:48,
named ``trim-own-4`` below) and then ``make compare-pins`` (``pins-3``,
``runs/pins-3.rst``).

The tool's verdict lines (``build/logs/trim-signoff-5.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 866 s
   PASS  clocks       16 of 16 items passed, 2570 s
   PASS  exceptions   3 of 3 items passed, 2569 s
   PASS  routing      6 of 6 items passed, 2617 s
   PASS  gatesim      24 of 24 items passed, 3109 s
   PASS  rtl          6 of 6 items passed, 3111 s
   PASS  drc          3 of 3 items passed, 3505 s
   PASS  mutants      2 of 2 items passed, 3609 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ganymede_pto_trim: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from ``build/signoff/trim/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +2.78 ps / +165.2 ps / +227.7 ps; at SS from
       ``g_bank[1].u_queue.free_count[3]`` to the enable of
       ``g_bank[1].u_queue.g_body[4].u_entry_gate.u_cell``
   * - output ports, setup at SS (worst)
     - +50.6 ps, ``u_cmd.conn_q[5]`` to ``cmd_rsp_conn[5]``
   * - hold, func and shift, FF / TT / SS
     - +3.32 ps / +7.06 ps / +7.03 ps
   * - port skew, clock-pin slew (sign-off)
     - 15.1 ps (clk, SS), 45.6 ps at TT
   * - slew, capacitance
     - 0 pins over; worst 0.3194 ns at FF against 0.32 ns, the SE pin of
       ``u_wheel.u_heads.g_head[22].u_head_gate.u_cell``
   * - router violations, DRC, LVS
     - 0, 0 (3 of 3), 7 of 7 items
   * - IR drop
     - VDD 1.66% (11.6 mV), VSS 1.56% (10.9 mV), at the wheel's SRAM
   * - power at TT on the workload
     - 88.21 mW (SRAMs 65.95 mW, clock 11.69 mW, leakage 2.54 mW)
   * - cells placed, cell area, wire length, vias
     - 110,839; 16,641.4 um2; 1,165,008 um; 1,341,794
   * - utilization with taps
     - 59.04%
   * - synthesized cells (the tool's own synthesis), registers
     - 103,651; 19,923
   * - bench, coverage, mutants
     - 16 of 16 (65 s of runs, over the tool's 40 s note); lines and
       branches 100%; mutants 100% (all and control)

The own checks (``trim-own-4``, ``build/logs/trim-own-4.log``):

.. code-block:: text

   scan_shift: 19923 scan flops, 19923 on the 16 chains
   scan_shift: PASS
   reset_xsim: ports opened at cycle 264, 260 cycles after release
   reset_xsim: PASS
   layout_figures: utilization of the netlist (54.0 to 58.0 %)                       56.16 %    PASS
   layout_figures: SLVT share of 110839 cells (at most 32.0 %)                        4.65 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)                 353.4-400.0 ps   PASS
   layout_figures: clk slow register skew (at most 60.0)                              46.5 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                  46.5 ps   PASS
   layout_figures: clk typical clock pin slew (at most 60.0)                          57.7 ps   PASS
   layout_figures: ring_clk slow register skew (at most 60.0)                         25.5 ps   PASS
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     43.0 ps   PASS
   layout_figures: PASS

The latest clk register at SS reads 400.0 ps at one decimal: it passes the
400 ps insertion bound, as the check judges it, with no margin left.
At the slow corner, which the check reports without a limit, 413 of
the 28,158 clk tree pins have a slew over 60 ps (at most at
``clock_early_buffer_17/Y``). The ring_clk clock-pin slew at TT, 65.0 ps on
the trimmed layout of the previous RTL, is 43.0 ps here, so the pending row
that listed it is removed.

Result: SIGNOFF PASS for ``ganymede_pto_trim`` on the layout that ``make``
built from the RTL of 8f0a1fe, every own check passes, and the pins agree
with the base revision's (``pins-3``). What this does not show: ``make
signoff`` has not run in one piece from an empty build folder.
