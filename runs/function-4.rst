Run function-4: bench, coverage and mutants after the held-record fix
=====================================================================

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the tree of
commit c1b1881 (RTL of c6d8445), 12 min 41 s, at a machine load of about 11:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 759 s
         note: survivor 3 (all): rtl/pto_wheel.v:645 ... in the logic of u_wheel.wq_link
         note: survivor 25 (all): rtl/pto_wheel.v:406: '!sweep_progress' inverted ...
         note: survivor 30 (all): rtl/pto_wheel.v:525: u_wheel.reserve_ok stuck at 1 ...

Coverage is 1,336 of 1,336 lines and 683 of 683 branches, mutants 27 of 30
over all modules and 20 of 20 in control logic.

The ``commands`` run's check that a command waits for its connection's held
expiry record failed the unmodified design at seed 4. Another lane, filled
while ``exp_ready`` was low, legally held the sweep in an earlier slot, so
the record never reached its lane. The phase now disarms every connection
and waits for the sweep to reach the current tick before it starts. The
unmodified design passes ``commands`` at seeds 1 to 12 and all twelve runs
at seeds 1 to 4. A lane changed by hand to answer without waiting for its
records fails the run (``op 1 on conn 600 answered while its expiry record
was held``).

The three survivors were applied by hand and run at seeds 2 to 6 on all
twelve runs, and none fails:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
   * - 3, ``pto_wheel.v:645``
     - The link bits that a bank port stores with a read request. A read's
       low link bits are its tag, and the upper bits reach only the link
       engine's value register, which is reloaded before any write. A wider
       hand-made version gave logs identical cycle for cycle. This is a
       reading of the RTL, not a proof; it is set out below.
   * - 25, ``pto_wheel.v:406``
     - Whether the sweep waits for a refusing lane after a pass with or
       without progress. Reports move by tens of cycles (``commands`` ends
       at cycle 16,760 against 16,608), well inside the one-tick bound.
   * - 30, ``pto_wheel.v:525``
     - Whether a pending-set request may take the last free list-operation
       slot during a sweep. A slot of 2,048 entries took 7.99 cycles an
       entry against 7.45, and a level-2 cascade 6.84 against 6.03.

Each stays inside what the specification promises ("about six cycles" a
step, and a full slot may delay the next by up to one tick), so no test can
hold them without a sweep rate under request load that the specification
does not give.

Survivor 3 leaves ``wq_link`` unchanged when the wheel sends a read, so the
read carries the link of the last link update to that bank instead of zero.
No port can see it, for these reasons, each read from the RTL:

- The wheel never sends a read and a link update to one bank in one cycle
  (``read_go`` needs ``!bank_has_post``), so only the read's own
  ``wq_link`` changes.
- The bank port stores a read as ``{wq_link[11:2], wq_tag}``
  (``pto_bank_port.v``, ``queue_field``), and the read returns
  ``field[1:0]``, the tag, which the mutant does not touch.
- ``field[11:2]`` of the queue head goes only to ``link_value``, which is
  loaded in every cycle in which the link engine is idle. A link update
  leaves the idle state at the same edge at which ``link_value`` takes that
  update's own field, and ``link_value`` is written to the SRAM only while
  the update holds, so a read's field is always overwritten before any
  write.

The same work found that a waiting sweep does not resume when an entry of a
free lane becomes the head of the slot while ``exp_ready`` is low, although
the specification (Wheel) lets the sweep wait only while the lane of the
entry at the head cannot take an expiry event. This is open; the RTL is
frozen and unchanged.
