Run function-5: bench, coverage and mutants after the sweep and counter fixes
============================================================================

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the tree of
commit 8e46041, about 12 minutes at a machine load of about 9. The RTL now
resumes a waiting sweep when a refusing lane frees or the head it waits on
changes, counts every pending-set request of a cycle, and keeps the per-bank
configuration copies through synthesis. The tool's lines:

.. code-block:: text

   N/A   lock         (no copy of the locked limits beside the worktree)
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 706 s
         note: survivor 3 (all): rtl/pto_wheel.v:624: 'read_go[i] && (op_conn[i][2:0] == b[2:0])' stuck at 0 ... in the logic of u_wheel.wq_link
         note: survivor 29 (all): rtl/pto_wheel.v:504: u_wheel.reserve_ok stuck at 1 in 'reserve_ok && pick_valid' ...

The lock check could not compare, because the run was made outside the
checkout that holds the locked limits. Coverage reached 1,325 of 1,325 lines
and 681 of 681 branches, and the mutants 28 of 30 over all modules and 20 of
20 in control logic.

The same bench on the unchanged RTL (commit 225d86a) fails two of its twelve
runs:

.. list-table::
   :header-rows: 1

   * - run
     - unchanged RTL
     - this tree
   * - ``+test=resume``, slot case
     - conn 401 unreported one tick after its load, then 30 cycles from
       ``exp_ready`` to ``exp_valid`` (limit 16)
     - 3 cycles
   * - ``+test=resume``, due-list case
     - conn 410 unreported one tick after its load, then 30 cycles
     - 3 cycles
   * - ``+test=pending``, rise of ``PENDING_SETS`` per round (at least 1,312)
     - 1,081 to 1,084
     - 1,756 to 2,010

The bench measured 2.000 ACK events a cycle, as before. Built apart from the
sign-off tool, the runs ``resume``, ``pending``, ``backpressure``,
``commands``, ``crowd``, ``wheel``, ``resets`` and ``order`` also pass at
seeds 2 to 7.

Survivor 3 is the link-bit survivor of function-4 at its new line. Survivor
29 is the former survivor 30 (a pending-set request may take the last free
list-operation place during a sweep), which changes only the sweep's rate.
The former survivor 25 at the old waiting condition is no longer drawn.

Not run here: gate-level simulation, synthesis and layout of the changed RTL.
