Run formal-1: the answer multicycle path at eight and at four banks
===================================================================

``make formal`` on the tree of de65f60, and the same property on the
command unit of 85eadbd (the unit before the mend), each sby task run on its
own (smtbmc with yices, k-induction, depth 12):

.. list-table::
   :header-rows: 1

   * - task
     - command unit
     - banks
     - result
   * - ``prove8``
     - de65f60
     - 8
     - PASS, base case and induction
   * - ``prove4``
     - de65f60
     - 4
     - PASS, base case and induction
   * - ``bad8``
     - de65f60, answer gate also open in the check state after a lane answer
     - 8
     - FAIL in the base case (expected)
   * - ``bad4``
     - de65f60, zero answer loaded in the check state
     - 4
     - FAIL in the base case, step 5 (expected)
   * - ``bad8``
     - 85eadbd
     - 8
     - PASS
   * - ``bad4``
     - 85eadbd
     - 4
     - FAIL in the base case, step 5

On 85eadbd the unit loaded the zero answer for a bank that is not built in
the check state, one period after ``conn_q`` changed, so the property, and
the SDC's two periods from ``u_cmd.conn_q`` to ``answer_data_q``,
``status_q`` and the enable of ``u_answer_gate``, held at eight banks only.
The failing line of the old unit at four banks:

.. code-block:: text

   summary:   failed assertion pto_cmd_unit._witness_.check_125 at cmd_answer_props.sv:34.13-34.37 step 5

In de65f60 the unit went from the check state to a state of its own in
which that answer loaded; from ffe1a0f the answer loads from a register that
the check state sets, and the bad copy for four banks opens the gate in the
check state as well. ``make formal`` on ffe1a0f and on 8f0a1fe gives the same
results as above (``bad8`` and ``bad4`` both fail in step 5), so the property
holds at both counts, and the eight-bank unit is unchanged in behaviour
(every bank is built there). A run of ``make formal`` takes about 5 s.
