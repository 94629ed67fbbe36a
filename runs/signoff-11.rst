Run signoff-11: whole sign-off run of eco-20, SIGNOFF PASS of the base with the ECO of 7ed0dff
=============================================================================================

Input: the layout of ``eco-20`` (``runs/eco-20.rst``): ``make-2``'s first
routed ECO round and 7ed0dff's second round, run by hand in a folder of
its own, finished by ``finish.tcl`` and the GDS commands of
``flow/finish.mk`` at 8 threads. ``signoff run signoff/ganymede_pto.toml -j 5
-D layout=<that folder> --record`` from 17:52, and ``make -k scan-shift
reset-xsim layout-figures`` on its ``final.odb``. Configuration,
constraints, RTL and netlist as at 7ed0dff; ``signoff/pending`` holds only
the four-bank throughput row and the trimmed revision's rows.

The tool's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 489 s
   PASS  routing      6 of 6 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  mutants      2 of 2 items passed, 2725 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ganymede_pto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

45 min 51 s at ``-j 5``, 15.2 GB at its peak. ``runs/signoff.csv`` holds
its figures.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-10 (eco-17)
     - signoff-11 (eco-20)
   * - setup, func, SS
     - +7.4 ps
     - +9.2 ps (bank 6's queue free count into bank 3's entry gate enable)
   * - output setup, func, SS
     - +32.2 ps
     - +36.4 ps
   * - hold, FF (worst corner)
     - +4.3 ps
     - +3.4 ps (bank 0's queue head data into its lane)
   * - hold, SS and TT
     - +10.7 ps, +7.7 ps
     - +10.4 ps, +7.2 ps
   * - slew at FF (limit 0.32 ns)
     - 0 pins, worst 0.3166 ns
     - 0 pins, worst 0.3068 ns
   * - open nets, routing rules, DRC deck
     - 0, 0, clean
     - 0 of 110,122, 0, clean (258 rules)
   * - IR drop VDD, VSS
     - 1.58 %, 1.49 %
     - 1.58 %, 1.49 %
   * - clock-pin slew at TT, clk port skew at SS
     - 43.9 ps, 14.6 ps
     - 43.7 ps, 14.0 ps
   * - power at TT on the workload
     - 87.48 mW
     - 87.49 mW

Own checks on the same database pass: scan shift (19,900 flops on 16
chains, 1,639 shift cycles), four-state reset (ports open 260 cycles after
release), and the layout figures: utilization 49.86 % (52.10 % with taps),
SLVT 4.96 % of 108,665 cells, clk register insertion 340.3 to 377.4 ps and
skew 37.1 ps at SS, SRAM insertion 262.3 to 293.6 ps and skew 31.3 ps at
SS, clock-pin slew 58.3 ps at TT.

Hold buffers: 618 in the tree stage and 701 on global routes (``make-1``,
kept by ``make-2``), 6 in the first ECO round and 16 in the second, 1,341
in all.

What this does not show: ``make finish`` at 7ed0dff has not run in one
piece; this layout's first round was made by def510d's ``eco.tcl``, whose
path for that round 7ed0dff leaves as it was, and its second round was run
by hand with the stage's environment. The hand-off views of this layout
were written by ``views.tcl`` (one session a corner) and ``pins.tcl`` with
the same environment, in 2 minutes, not by ``make views``.
