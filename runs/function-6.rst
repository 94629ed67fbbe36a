Run function-6: bench, coverage and mutants on the refrozen RTL
================================================================

The function part of ``make ci`` (``signoff run --only
lock,design,bench,coverage,mutants -j 8``) on a clean worktree of commit
86d0e5b with an empty home folder, the RTL of the second freeze (0f10588):
clock gates in the RTL, the resumed sweep, every pending-set request
counted, and the bench's runs for both and for the sweep budget and a
deadline beyond the wheel's horizon. The tool's lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 131 s
         note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 138 s
         note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 442 s
         note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - figure
     - function-5 (RTL 8e46041)
     - function-6
   * - lines covered
     - 1,325 of 1,325
     - 1,317 of 1,317
   * - branches covered
     - 681 of 681
     - 656 of 656
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - ACK events a cycle, workload
     - 2.000
     - 2.000
   * - crowded slot swept, cycles (budget)
     - not measured
     - 15,646 (18,004)

The lock check was not applicable in the worktree, which has no copy of the
locked limits beside it. The draw of mutants changes with the RTL, so the
survivors of function-5 (the link-bit mutant and ``reserve_ok`` stuck at 1)
were not drawn again here; the crowd run's budget kills the second when it
is applied by hand (``runs/tests-1.rst``). The twelve runs take 48 s in all
against the tool's 40 s, which it reports as a note.
