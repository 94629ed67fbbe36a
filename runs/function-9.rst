Run function-9: make ci on the refrozen RTL
===========================================

``.ci/run`` on a clean worktree of 3540f7c (RTL of 8f0a1fe) with an empty
home folder and ``SIGNOFF_JOBS=4``, beside the base revision's placement:
31 min 8 s, exit 0. Its function part (``signoff run --only
lock,design,bench,coverage,mutants``):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 729 s

Coverage: 1,320 of 1,320 lines and 655 of 655 branches. Mutants: 30 of 30
over all modules (1 set aside by rule) and 20 of 20 in control logic (1
proved equivalent). Then ``make formal`` (``prove8`` and ``prove4`` pass,
``bad8`` and ``bad4`` fail), synthesis, floorplan, power grid and placement
without the timing-driven passes, where ``check_floorplan`` passes (bank 0's
lane registers centred at 54.1 um in a tile from 12.2 to 67.9 um; on ffe1a0f
they stood at 71.6 um, outside it), and the early sign-off run:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 27 s
   PASS  exceptions   3 of 3 items passed, 198 s
   PASS  constrained  19 of 19 items passed, 199 s
   PASS  sdc          23 of 23 items passed, 200 s

The bench's twelve runs took 52 s against the tool's budget of 40 s on the
loaded machine, which it notes.
