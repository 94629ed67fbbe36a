Run signoff-5: the routed ECO of droute-4
==========================================

The layout of eco-11 (``runs/eco-10.rst``: droute-4 with one delay pad on
the bank 0 entry gate's clock, 6 slew buffers and 88 hold buffers, every
net routed again, 0 violations) went through the finishing stage and the
GDS commands of ``flow/finish.mk`` at 4 threads (``finish.tcl`` of
d232a66, 5 min), then:

* signoff-5: ``signoff run signoff/ganymede_pto.toml -j 5 -D layout=...
  --out ...``, 1 h 29 min 30 s beside the trimmed revision's runs and CI,
  15.1 GB at peak;
* the project's own checks on the same final database, at 2 threads.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 830 s
           fail slew/func/SS: 88 pins over; worst _149978_/A 0.3667 ns (at most 0.32), wire15964/A 0.3654 ns (at most 0.32)
           fail slew/func/TT: 72 pins over; worst g_bank[6].u_port.u_close_gate.u_cell/SE 0.3694 ns (at most 0.32)
           fail slew/func/FF: 104 pins over; worst g_bank[6].u_port.u_close_gate.u_cell/SE 0.3857 ns (at most 0.32)
           (shift: the same figures)
   FAIL  slack        35 of 37 items passed, 834 s
           fail pending/hold/*: nothing fails under the pending row ganymede_pto:slack:hold/*: remove the row
           fail setup/func/SS: -0.001403 ns (at least 0), u_wheel.op_conn[2][1]$_DFFE_PP_/QN to u_wheel.wx_valid[0]$_SDFF_PP0_/D;
                1 of 42157 endpoints miss, by 0.001403 ns in all
   PASS  ir           2 of 2 items passed, 4006 s      (1.58 % on VDD, 11.1 mV)
   PASS  drc          3 of 3 items passed, 5255 s      (123 of 612 windows)
   SIGNOFF FAIL ganymede_pto (not signed off): 27 passed; failed: slack; open: electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, structure, placement, design, grid,
crossings, equiv, bench, coverage, lvs, parasitics, corners, macros,
exceptions, constrained, clocks, sdc, power (86.1 mW at TT on the
workload), routing (1,125,587 um), ir, gatesim, rtl, drc, mutants, goals
and record. The slack check failed, where signoff-4 left it open, because
hold is now met at every corner in both modes and its pending row had
nothing left under it; the row is removed.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-4 (droute-4)
     - signoff-5 (eco-11)
   * - setup, func SS
     - -10.2 ps, 11 endpoints (96 ps in all), conn_q[2] into bank 0's queue
     - -1.4 ps, 1 endpoint, u_wheel.op_conn[2][1] into u_wheel.wx_valid[0]
   * - hold, worst corner
     - -1.2 ps FF, 5 endpoints
     - met (+2.0 ps on the ECO's own extraction)
   * - slew, SS
     - 67 pins, up to 0.382 ns
     - 88 pins, up to 0.367 ns
   * - checks passed
     - 27
     - 27

The conn_q[2] family is met: the one pad ahead of its capture gate's clock
input took the skew off it. The new worst setup endpoint is one that the
ECO's whole route moved; on droute-4 it was met.

Slew: a scratch session on eco-11's own extraction, with ``scan_en`` free,
listed the nets whose pins are over the limit. The largest groups are the
scan enable's nets, BUFx24 ``load_slew`` and ``wire`` buffers from the
repairs with 36 to 83 loads each over 60 to 132 um of half perimeter
(``net14890``: 83 loads, 30 pins over; ``net19554``: 36 loads, 15 over;
``net14952``: 78 loads, 12 over), and signal nets of two to five loads
over 100 to 144 um driven by BUFx3 to BUFx6f repair buffers. The repairs
before routing met the limit on the global-route estimate, and the routes
came out longer.

Own checks on the same database:

.. code-block:: text

   scan_shift: 19900 scan flops, 19900 on the 16 chains ... scan_shift: PASS
   reset_xsim: PASS
   layout_figures: clk slow register insertion (at most 400.0)                 396.1-489.0 ps   FAIL
   layout_figures: clk slow register skew (at most 60.0)                              92.9 ps   FAIL
   layout_figures: clk slow SRAM skew (at most 60.0)                                 129.2 ps   FAIL
   layout_figures: clk typical register skew (at most 60.0)                           91.8 ps   FAIL
   layout_figures: clk typical SRAM skew (at most 60.0)                              102.0 ps   FAIL
   layout_figures: clk typical clock pin slew (at most 60.0)                         209.5 ps   FAIL
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     82.2 ps   FAIL
   layout_figures: utilization of the netlist (48.0 to 52.0 %)                       49.86 %    PASS
   layout_figures: SLVT share of 110217 cells (at most 32.0 %)                        4.93 %    PASS

The clock figures are those of the tree of cts-12, which the ECO keeps.
