Runs function-1 and function-2: bench, coverage and mutants
===========================================================

``signoff run --only lock,design,bench,mutants,coverage`` on the RTL and the
eleven bench runs.

In function-1 (commit b58de7e) the bench and coverage passed, but the mutant
check stopped before drawing any mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of ganymede_pto_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL workload: 1989 errors

The design as Yosys reads it (``read_slang``) was rebuilt one module at a time
beside the RTL. Only the wheel differed, and a shadow copy of the Yosys-read
wheel in the running design diverged first at the in-order request register
of bank 1: the RTL sent a link update, the Yosys-read wheel a read. Both
writes went to dynamically indexed slices of one register in one loop, and
the two tools gave them different priority. Writing each bank's slice with a
constant index (commit 2bd02b6) made the Yosys-read wheel match the RTL cycle
for cycle in all eleven runs.

function-2 ran on the tree of commit 2bd02b6 with the bank port and pending
set of commit c6d8445 already in place. It was repeated on commit c6d8445
itself (``--out build/signoff/landing``) with the same verdicts, counts and
survivors:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 96 s
   FAIL  mutants      1 of 2 items passed, 476 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The 20 control-logic mutants pass their bar. Six of the 30 drawn over all
modules survive, and each needs a better test, which has not been written yet:

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - what the bench misses
   * - 2
     - ``pto_pending_set.v:95``, one set-group select stuck at 0
     - a pending-set entry in that group is never exercised
   * - 3
     - ``pto_wheel.v:645``, a bank's read request stuck at 0
     - not yet analysed
   * - 10
     - ``pto_reset_sync.v:24``, test-mode bypass stuck at 0
     - no run uses ``test_mode``
   * - 20
     - ``pto_lane.v:346``, old-deadline-ahead flag stuck at 0
     - the in-place rewrite against a due old deadline
   * - 25
     - ``pto_wheel.v:406``, the sweep's blocked flag inverted
     - a lane refusing expiry events while the slot has other lanes' entries
   * - 30
     - ``pto_wheel.v:525``, request reservation stuck at 1
     - not yet analysed

The miss stands in ``signoff/pending``. The bench also reports, as a figure and
not a failure, 16 wheel reports that came out of tick order after a time jump
(``bench_wheel_out_of_order_reports``), which the interface description allows
while the sweep lags.
