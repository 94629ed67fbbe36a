Run function-8: bench, coverage and mutants on the mended RTL
=============================================================

``make function SIGNOFF_JOBS=4`` (``signoff run --only
lock,design,bench,coverage,mutants -j 4``) on the tree of 22ec4e5, the RTL of
ffe1a0f with the runs ``queue_full`` and ``late_load``, beside the base
revision's placement. The tool's lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 188 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 195 s
         note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 757 s
         note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - figure
     - function-7 (de65f60, bench of 85eadbd)
     - function-8
   * - lines covered
     - 1,319 of 1,322
     - 1,322 of 1,322
   * - branches covered
     - 658 of 659
     - 657 of 657
   * - mutants, all modules
     - 30 of 30
     - 30 of 30 (1 set aside)
   * - mutants, control logic
     - 20 of 20
     - 20 of 20 (1 proved equivalent)

function-7 missed the three lines of the command unit's state that loaded
the zero answer for a bank that is not built, which eight banks never reach.
From ffe1a0f that answer loads from a register beside the state machine, and
the eight-bank unit holds no code that only fewer banks reach. The bench's
twelve runs took 46 s against the tool's budget of 40 s, which it notes.
