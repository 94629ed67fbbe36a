Run trim-signoff-3: SIGNOFF PASS of the trimmed revision on trim-make-3's layout
==================================================================================

Input: ``build/trim`` after ``trim-make-3`` (repairs and detailed route of
86d4c83, routed ECO rounds of 3ab8656, finishing stage), with its views as
``make revision-views`` built them (06:45 to 06:49, in the stopped run
``trim-signoff-2``). ``signoff/pending`` without the trimmed revision's three
rows of ``trim-signoff-1``. Command: ``signoff run
signoff/ganymede_pto_trim.toml -j 8 -D layout=build/trim --out
build/signoff/trim --record``, 2026-12-28 06:57 to 07:24, 26 min 32 s,
15.0 GB at its peak; beside it ``make own-checks FLOW_REVISION=trim`` and
``make compare-pins`` (``trim-own-3``), and from 07:09 CI.

An earlier run on the same layout without the rows' removal
(``trim-signoff-2``, stopped after 7 minutes to remove them) had already
shown that nothing failed under them:

.. code-block:: text

   fail pending/slew/*: nothing fails under the pending row ganymede_pto_trim:electrical:slew/*: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row ganymede_pto_trim:slack:setup/func/SS: remove the row
   fail pending/output_setup/func/SS: nothing fails under the pending row ganymede_pto_trim:slack:output_setup/func/SS: remove the row

The tool's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  routing      6 of 6 items passed, 1213 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1539 s
   PASS  rtl          6 of 6 items passed, 1560 s
   PASS  mutants      2 of 2 items passed, 1567 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ganymede_pto_trim: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - trim-signoff-1 (trim-eco-1)
     - trim-signoff-3 (trim-make-3)
   * - setup, func, SS
     - -24.8 ps, 12 endpoints
     - +3.3 ps (bank 7's queue free count into bank 1's entry gate enable)
   * - output setup, func, SS
     - -24.2 ps at 3 ports
     - +4.2 ps (``u_cmd.conn_q[5]`` to ``cmd_rsp_conn[5]``)
   * - hold, FF / TT / SS
     - met
     - +3.2 ps / +10.2 ps / +15.4 ps
   * - slew (limit 0.32 ns)
     - 98 pins at SS, up to 0.763 ns
     - 0 pins; worst 0.316 ns at FF
   * - ``[frozen]`` logic against the base's netlist, equivalence
     - pass
     - 0 changes; 19,900 registers and 213 outputs proved equal
   * - routing, DRC deck, LVS
     - pass
     - 0 of 112,137 nets open, 0 violations, 258 rules clean, pass
   * - IR drop VDD, VSS
     - pass
     - 1.65 %, 1.56 %
   * - clock-pin slew at TT (register pins), clk port skew at SS
     - pass
     - 46.5 ps, 16.4 ps
   * - power at TT on the workload
     - 87.4 mW
     - 87.87 mW
   * - die
     - 500.364 x 100.956 um
     - 500.364 x 100.956 um (50,515 um2, goal 47,500 to 51,700)

The sign-off timing meets the output port that the flow's own extraction
had at -3.7 ps (``trim-make-3``): sign-off sets the port budgets' reference
register on its own extraction.

The own checks (``trim-own-3``): scan shift PASS (19,900 flops on 16
chains), four-state reset PASS; the layout figures FAIL on one figure:

.. code-block:: text

   layout_figures: utilization of the netlist (54.0 to 58.0 %)                       56.15 %    PASS
   layout_figures: clk slow register insertion (at most 400.0)                 329.5-386.1 ps   PASS
   layout_figures: clk slow register skew (at most 60.0)                              56.6 ps   PASS
   layout_figures: clk slow SRAM skew (at most 60.0)                                  51.6 ps   PASS
   layout_figures: clk typical clock pin slew (at most 60.0)                          58.3 ps   PASS
   layout_figures: ring_clk typical clock pin slew (at most 60.0)                     65.0 ps   FAIL
   layout_figures:     slowest at clock_branch_buffer_609/A, 1 of 497 pins over 60.0 ps
   layout_figures: FAIL, 1 figures missed or could not be measured

The project's check takes the slew at every pin of the tree, where
sign-off's ``clocks:slew`` takes the register clock pins (46.5 ps). The pin
is the input of a ring_clk branch buffer 80 um from its trunk driver
``clock_trunk_buffer_618`` (BUFx24), whose net to four branch buffers spans
140 um with 37.6 fF of wire and 2.3 kOhm; it read 64.6 ps on the detailed
route before the routed ECO (``7_droute.odb`` on its own extraction), so it
comes from the tree stage, whose repeaters stand up to 90 um apart. It
stays in ``signoff/pending`` as ``trim-layout-figures``.

The pin comparison (``compare_pins``): 134 north, 351 east and 101 west pins
agree with the base's ``eco-20`` layout, 20 south pins in order and
spacing, strip 11.904 um; the supply straps on M9 stand at the same x.

``runs/signoff.csv`` now holds the trimmed revision's 28 figures of this run.
