Runs droute-4 to signoff-4: scan enable and input ports repaired before routing
==================================================================================

grepair-8 (``runs/clock-route.rst``) repaired slew with ``scan_en`` and
``test_mode`` free and gave the input ports 10 ps more hold margin, on the
global routes of groute-6 (tree of cts-12, placement of place-9, RTL of
0f10588). The chain went on by hand in a folder of its own, with the stage
scripts of 240f34a less the clock layer range (M4 to M7 there, as in the
routes of groute-6):

* droute-4: fill and detailed routing at 8 threads, 0 violations after
  iteration 6, 1,125,811 um, 1,241,888 vias, 1 h 11 min 53 s, 23.3 GB at
  peak;
* finish-4: ``finish.tcl`` and the GDS commands of the finishing stage at 4
  threads, no orphan cell in the GDS;
* signoff-4: ``signoff run signoff/ganymede_pto.toml -j 5 -D layout=...
  --out ...``, 1 h 42 min 29 s beside the detailed route of droute-5 and
  other runs, 14.6 GB at peak;
* the project's own checks on the same final database, at 2 threads.

signoff-4
---------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1260 s
           fail slew/func/SS: 67 pins over; worst _149250_/A2 0.3815 ns (at most 0.32), g_bank[6].u_port.u_close_gate.u_cell/SE 0.3745 ns (at most 0.32)
           fail slew/func/TT: 49 pins over; worst g_bank[6].u_port.u_close_gate.u_cell/SE 0.3791 ns (at most 0.32)
           fail slew/func/FF: 105 pins over; worst g_bank[6].u_port.u_close_gate.u_cell/SE 0.396 ns (at most 0.32)
           (shift: the same figures)
   OPEN  slack        33 of 36 items passed, 1267 s
           fail setup/func/SS: -0.010194 ns (at least 0), u_cmd.conn_q[2]$_DFF_P_/QN to g_bank[0].u_queue.g_body[1].entry[14]$_DFF_P_/D; 11 of 42157 endpoints miss, by 0.09629 ns in all
           fail hold/func/FF: -0.00118 ns (at least 0), g_bank[2].u_port.read_word[47]$_DFF_P_/QN to g_bank[2].u_lane.dl3[47]$_DFF_P_/D; 5 of 42149 endpoints miss, by 0.00198 ns in all
           fail hold/shift/FF: (the same)
   PASS  ir           2 of 2 items passed, 4005 s      (1.58 % on VDD, 11.1 mV)
   PASS  drc          3 of 3 items passed, 6031 s
   SIGNOFF OPEN ganymede_pto (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, structure, placement, design, grid,
crossings, equiv, bench, lvs, parasitics, corners, macros, coverage, power
(86.1 mW at TT on the workload), exceptions, constrained, clocks, sdc, ir,
routing, gatesim, rtl, drc, mutants, goals and record.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-3 (droute-3)
     - signoff-4 (droute-4)
   * - setup, func SS
     - -3.8 ps, 10 endpoints (29 ps in all)
     - -10.2 ps, 11 endpoints (96 ps in all)
   * - hold, worst corner
     - -4.3 ps FF, 4 endpoints, input ports cmd_conn[5], ring_in_data[5]
     - -1.2 ps FF, 5 endpoints (2 ps in all), an SRAM read register into a lane register; no input port misses
   * - slew, SS
     - 684 pins, up to 0.747 ns, all on the nets of scan_en
     - 67 pins, up to 0.382 ns
   * - checks passed
     - 26
     - 27 (structure fixed before signoff-3)

The worst setup path is the one of signoff-3: ``u_cmd.conn_q[2]`` is clocked
at 460.6 ps behind ``clock_trunk_buffer_608``, whose input net
(clock_trunk_net_610) takes 135.8 ps, and the bank 0 queue entries at 373.1
ps, so 87.5 ps of skew goes against the path. The repairs before routing see
the trunk nets' delay only on global routes.

Own checks on the same database: scan shift PASS (16 chains), four-state
reset PASS, layout figures FAIL:

.. code-block:: text

   layout_figures: clk slow register insertion (at most 400.0)                 397.0-490.2 ps   FAIL
   layout_figures: clk slow register skew (at most 60.0)                              93.2 ps   FAIL
   layout_figures: clk slow SRAM skew (at most 60.0)                                 128.1 ps   FAIL
   layout_figures: clk typical register skew (at most 60.0)                           91.9 ps   FAIL
   layout_figures: clk typical SRAM skew (at most 60.0)                              101.0 ps   FAIL
   layout_figures: clk typical clock pin slew (at most 60.0)                         211.3 ps   FAIL
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     81.9 ps   FAIL
