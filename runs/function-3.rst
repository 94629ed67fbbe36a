Run function-3: bench, coverage and mutants after the new tests
===============================================================

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the tree of
commit 48c81e4 (RTL of c6d8445), 11 min 42 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 139 s
   FAIL  mutants      2 of 3 items passed, 700 s
         fail pending/all: nothing fails under the pending row ganymede_pto:mutants:all: remove the row
         (all: 90 % (at least 85), 27 of 30 caught; control: 100 %, 20 of 20 caught (2 others proved equivalent))
         note: survivors 3 (pto_wheel.v:645), 25 (pto_wheel.v:406), 30 (pto_wheel.v:525)

The only failure was the stale pending row, which the same commit removes.
The bench measured 2.000 ACK events a cycle, and coverage reached 1,336 of
1,336 lines and 683 of 683 branches. The twelve runs take about 17 s of
simulation together.

.. list-table::
   :header-rows: 1

   * - survivor of function-2
     - test that now catches it
   * - ``pto_pending_set.v:95``
     - ``+test=pending`` spreads overflowing file requests over every place of
       the pending set; a lost request leaves a deadline unreported
   * - ``pto_reset_sync.v:24``
     - test-mode phases of ``+test=reset_core`` and ``+test=reset_ring``: the
       ports must close before the next edge once the reset falls
   * - ``pto_lane.v:346``
     - ``+test=latency`` leaves a connection alone after an already-due ACK
       over a far deadline, so its re-arm must be reported

Three survivors remain, within the bar. ``pto_wheel.v:645`` changes link
bits that the bank port stores for a read request and never uses, read from
the RTL and not proved. ``pto_wheel.v:406`` (when the sweep starts its next
pass) and ``pto_wheel.v:525`` (request reservation) change only the sweep's
speed: a crowded slot of 1,024 entries with overflowing requests took 9,214
cycles against 7,805, still inside one tick. The specification states no
sweep rate under request load that a test could hold them to.

The new run also showed that ``PENDING_SETS`` reads low under bursts from
several banks (1,081 counted in a round of at least about 1,500 overflows),
because the counter takes one request a cycle through a backlog that
saturates at 63. The interface description now lists that saturation. With
random start states (Verilator's random reset, seeds 2, 3 and 5, and all
ones) all twelve runs pass, since the bench no longer judges the ports before
the reset has acted. The bench has not yet run on the netlists.
