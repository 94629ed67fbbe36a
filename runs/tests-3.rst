Run tests-3: dispatch faults that the queue_full run catches
============================================================

Four one-line faults of the dispatch (rtl/pto_dispatch.v), each in a copy of
the RTL of 8f0a1fe, against the bench before and after the ``queue_full``
cases of e14fac2:

- ``ahead0``: the waiting branch's update of port 0's count of older entries
  removed, so the count holds still while the marker waits instead of falling
  as those entries leave; ``ahead1`` the same on port 1.
- ``match0``: port 0's oldest-entry compare taken over bits 11 to 0 of the
  intake's connection field, so that bit 0 of the connection behind it joins
  the compare with the marker's 11-bit connection; ``match3`` the same on
  port 1.

The new cases of ``queue_full`` (tb/ganymede_pto_tb.sv, ``full_queue_case``,
each a read of connection A of the last built bank, run on each ACK port):

- ACK of C behind: A's ACK on the port at E-3 and C's at E-2, the bank queue
  filled by B alone on the other port, so that the lane takes a fill event
  in about 16 cycles and A's ACK still waits when the marker has been clear
  for 8 cycles. The read must return the state after A's ACK. C's
  connection number is odd, as is every connection of the last bank at
  eight and at four banks.
- ACKs of A after E: A's ACK at E-2, then ACKs of A that sample no RTT in
  every cycle that the port takes them, from E+1 until the answer. The
  answer must come within 258 cycles of E (the bound of ``queue_full``),
  and they must not hold the marker back (specification, Ordering).

.. list-table::
   :header-rows: 1

   * - fault
     - bench of a1e17b7, 8 banks
     - bench of e14fac2, 8 banks
     - bench of e14fac2, 4 banks
   * - none
     - passes
     - passes
     - passes
   * - ``ahead0``
     - passes (not caught)
     - fails: the read with ACKs of A after E answered 344 cycles after E
     - fails, the same line
   * - ``ahead1``
     - passes (not caught)
     - fails, the same line on ack1
     - fails, the same line on ack1
   * - ``match0``
     - passes (not caught)
     - fails: the read with C's ACK behind A's returns the state before A's
       ACK (3 errors)
     - fails, the same lines
   * - ``match3``
     - passes (not caught)
     - fails, the same lines on ack1
     - fails, the same lines on ack1

How each column ran: ``make -j 4 faults`` on e14fac2 (eight banks, the
``queue_full`` run alone); the same Makefile in a worktree of a1e17b7, whose
bench lacks the new cases, where each of the four targets stopped at its
``BENCH FAIL`` test because ``queue_full`` passed; at four banks, scratch
builds of the bench with its design instance at four banks (as ``make
bench4`` builds it) on copies of the RTL with the same changes, run with
``+test=queue_full +banks=4``. ``make bench4`` on e14fac2 passes too: its
directed runs (``queue_full``, ``late_load``) and the workload, which gives
``FIGURE ack_per_cycle 1.274``.

Lines of the failing runs (eight banks, bench of e14fac2):

.. code-block:: text

   ahead0:
   ERROR cyc 18768 time_us 201327705: read of conn 47, ACK on ack0 at E-2, ACKs of A in every cycle after E: answered 344 cycles after E, bound 258
   match0:
   ERROR cyc 18175 time_us 201327705: read conn 47: RTT fields got min 998 srtt 1000 var 10 sampled 1 mad 0, want 998 1000 7 1 0
   ERROR cyc 18175 time_us 201327705: read conn 47: timer got kind 2 count 0 space 0 deadline 100069, want kind 2 count 0 space 0 deadline 195..195
   ERROR cyc 18175 time_us 201327705: read of conn 47, ACK on ack0 at E-3, ACK of 639 behind it: ACK accepted before the command, but the context is the state before it

Lines of the passing run on 8f0a1fe (eight banks, bench of e14fac2; four
banks gives the same with connections 43 and 635):

.. code-block:: text

   read of conn 47, ACK on ack0 at E-3, ACK of 639 behind it: ACK accepted at E-3, answered 75 cycles after E, context after the ACK
   read of conn 47, ACK on ack0 at E-2, ACKs of A in every cycle after E: ACK accepted at E-2, answered 50 cycles after E, context after the ACK
   read of conn 47, ACK on ack1 at E-3, ACK of 639 behind it: ACK accepted at E-3, answered 75 cycles after E, context after the ACK
   read of conn 47, ACK on ack1 at E-2, ACKs of A in every cycle after E: ACK accepted at E-2, answered 50 cycles after E, context after the ACK

Under ``ahead0`` the marker waits while ACKs of A keep coming and goes in
only after the bench stops them at E+258; under ``match0`` it turns urgent
while A's ACK waits behind the older fill events, holds the bank's ACK
events back and enters the queue before A's ACK.

What was not run: the new cases have run on the RTL only. The gate-level
runs of sign-off (``signoff-13``, ``trim-signoff-5``) took the bench before
them, and the synthesized and routed netlists were not in this build
folder.
