Run tests-1: the directed runs for the sweep resume, pending count, sweep budget and horizon
============================================================================================

``signoff run --only lock,design,bench -j 4`` on the tree of commit 01d9556
(RTL of c6d8445, unchanged), 74 s at a machine load of about 9.5:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   OPEN  bench        14 of 16 items passed, 74 s
         fail run/test=pending: BENCH FAIL pending: 4 errors, after: ERROR cyc 30440
              time_us 150996057: PENDING_SETS rose by 1081, but at least 1312 of 2048
              requests found their slot full
         fail run/test=resume: BENCH FAIL resume: 4 errors, after: ERROR cyc 15716
              time_us 167773297: sweep did not resume: conn 401 of free lane 1, due at
              tick 2097223 at the head of the slot, unreported one tick after its load
              while lane 0 refused

The two failures are defects of the frozen RTL, and both runs stay in as
listed misses. Each was checked against a changed copy of the RTL that was
not committed:

.. list-table::
   :header-rows: 1

   * - run
     - on the frozen RTL
     - on the changed copy
   * - ``resume``
     - the free lane's entry, at the head of the slot or of the due list, is
       unreported one tick after its load, and reaches ``exp_valid`` 30
       cycles after ``exp_ready`` rises (limit 16)
     - passes when the sweep waits only while the head's lane refuses; the
       entry leaves 3 cycles after ``exp_ready`` rises
   * - ``pending``
     - ``PENDING_SETS`` rises by 1,081 to 1,084 in each round of 2,048
       requests over 1,089 cycles, against at least 1,312
     - passes when the counter adds every pending set of a cycle: 1,756 to
       2,010 a round, 10,280 in the run, the number that a probe of the
       wheel counted

The ``pending`` bound follows from the specification (Wheel, list
operations): four places, each holding an operation for at least six
cycles, take at most 4 x (1,089 / 6 + 1) = 728 requests from the lanes'
slots in a round, and the slots hold 8 at its end.

A failing run stops the coverage and mutant checks too, since both need
every run to pass with no change to the RTL. ``signoff run --only
coverage,mutants`` ends with ``error run: ... run test=pending ... does not
pass``, so both checks, and gatesim, stand in ``signoff/pending`` until the
RTL is fixed.

The other runs pass. The ``resets`` run is ``reset_core`` followed by
``reset_ring`` with the run knobs restored between them, because the tool
takes at most twelve runs. The twelve runs take 27.6 s one after another
(the wheel run 10.7 s of it, from 3.3 s), against 40 s.

Sweep budget and the surviving mutants
--------------------------------------

The crowd run now holds the sweep of its crowded slot to the budget of the
specification (Budgets, Lateness): ten cycles for each entry that the slot
holds when its tick begins, plus 64. The mutants were applied by hand to a
copy of the RTL:

.. list-table::
   :header-rows: 1

   * - design
     - crowded slot, entries and cycles
     - cycles a step
     - budget
   * - frozen RTL, seed 1
     - 1,794 in 15,646
     - 8.72
     - 18,004
   * - frozen RTL, seeds 1 to 27, slowest
     - 1,796 in 16,412
     - 9.14
     - 18,024
   * - mutant 30, seed 1
     - 1,794 in 18,281
     - 10.19
     - 18,004
   * - mutant 30, seeds 2 to 7
     - 1,792 to 1,797 in 18,467 to 18,871
     - 10.3 to 10.5
     - 17,984 to 18,034
   * - mutant 25, seed 1
     - 1,794 in 15,646
     - 8.72
     - 18,004

Mutant 30 lets a bit of the pending set take the last free place while the
sweep runs, and the crowd run catches it at every seed tried, by 277 cycles
at the seed that sign-off uses. Without ACK traffic it is slower still: a
slot of 1,024 entries, swept while 1,024 other connections overflow into the
pending set, took 9,226 cycles against 6,340.

Mutant 25 changes nothing that any run or any of these experiments shows:
the crowded slot with and without overflowing requests, and the ``resume``
run, which fails with the same four errors. It makes the sweep wait after a
pass that made progress instead of after one that made none. The two differ
only when a pass ends with its last refusal from a lane that stays busy
while the entry then at the head belongs to a lane that is free. A lane
refuses for long only while ``exp_ready`` holds its records, and briefly only
within five cycles of its previous expiry event or while its one-entry
buffer is full; two entries of one bank are at least 12 cycles apart in a
pass, because a bank has one operation at a time. Under a changing
``exp_ready`` this moves reports by tens of cycles, inside every bound that
the specification states, so no test catches it yet. It stays a survivor.

Beyond the horizon
------------------

The wheel run now steps time from tick 60,000 to 254,000 in one jump, which
the interface allows (less than 2^21 ticks), and sweeps on to 272,000 in
chunks of 2,048 ticks. The five deadlines loaded 262,143 to 270,000 ticks
ahead at the start, three of them beyond the 262,144-tick horizon of the
filing base, and those of the cascade races are reported at their ticks. Two
changed copies of the wheel fail the run: one that drops a deadline filed
beyond the horizon (``conn 127 with its deadline 262145 ticks ahead, at or
past the horizon, never reported``), and one that writes such a deadline
back as the horizon (``early record conn 129 ... matches no armed
deadline``).

Four banks
----------

``make bench4`` builds the bench with a four-bank design and runs the
workload over the 1,024 connections of the built banks: 1.274 ACK events a
cycle, against 1.26 from the queue model. The eight-bank workload run is
unchanged line for line.
