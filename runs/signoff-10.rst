Run signoff-10: whole sign-off run of eco-17, the first SIGNOFF PASS of the base revision
=========================================================================================

Input: the layout of ``eco-17`` (``runs/eco-17.rst``): ``make-1``'s first
routed ECO round (``eco.tcl`` of 40a2cf4) and the second round of
def510d's ``eco.tcl``, run by hand in a folder of its own. Its finishing
stage, ``flow/scripts/finish.tcl`` of def510d with the stage's environment
at 4 threads, and the GDS by the commands of ``flow/finish.mk``, then
``signoff run signoff/ganymede_pto.toml -j 5 -D layout=<that folder>``
without ``--record``, and ``make -k scan-shift reset-xsim layout-figures``
on its ``final.odb``, 15:29 to 16:15. The configuration, constraints, RTL
and netlist are those of 4206df1; ``signoff/pending`` had its base rows for
hold and slew taken out before the run, as the flow's extraction showed
both met.

The tool's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  routing      6 of 6 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS ganymede_pto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

42 min 46 s at ``-j 5``, 13.4 GB at its peak.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-8 (make-1)
     - signoff-9 (eco-16)
     - signoff-10 (eco-17)
   * - setup, func, SS
     - +0.65 ps
     - -0.35 ps
     - +7.4 ps (bank 6's queue free count into bank 1's queue entry)
   * - hold, worst corner
     - -0.68 ps at FF, 2 input ports
     - -11.5 ps over 2 open nets
     - +4.3 ps at FF (bank 0's queue head data into its lane)
   * - pins over the slew limit
     - 13 at FF, up to 0.338 ns
     - 0
     - 0; worst 0.3166 ns at FF against 0.32
   * - open nets (routing, lvs)
     - 0
     - 2
     - 0 of 110,113
   * - DRC, routing rules
     - clean
     - clean
     - clean (258 deck rules; 0 router violations)
   * - IR drop VDD, VSS
     - pass
     - pass
     - 1.58 %, 1.49 % (at most 2 %)
   * - clock-pin slew at TT, port skew clk at SS
     - pass
     - pass
     - 43.9 ps, 14.6 ps
   * - power at TT on the workload
     - 87.5 mW
     - 87.5 mW
     - 87.48 mW

The project's own checks on the same database pass: scan shift (16
chains), four-state reset, and the layout figures: utilization 49.86 %,
SLVT 4.96 % of 108,656 cells, clk register insertion 339.9 to 378.3 ps and
skew 38.4 ps at SS, SRAM skew 30.6 ps at SS, clock-pin slew 58.3 ps at TT;
ring_clk 254.9 to 273.9 ps and 19.0 ps.

What this does not show: the layout is a hand-run second round on a first
round made by an older ``eco.tcl``, so ``make`` at def510d or later does
not rebuild it; ``make finish`` on def510d, which reruns both rounds, is
judged by its own run. ``runs/signoff.csv`` is not written by this run.
