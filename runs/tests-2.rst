Run tests-2: the directed runs for the two hangs, before and after the mend
==========================================================================

``queue_full`` and ``late_load`` (tb/ganymede_pto_tb.sv) at eight banks, and
at four banks as ``make bench4`` builds them, on the RTL before the mend
(85eadbd), the first mend (de65f60, the lane judging a load's age), ffe1a0f
(the age judged at the accepting edge, the replacement tick kept in a lane
register) and 8f0a1fe (the same, the replacement tick carried in the command
unit's context), each with the bench of 22ec4e5 or 3540f7c or an earlier
state of it that held the same checks.

.. list-table::
   :header-rows: 1

   * - run
     - 85eadbd
     - de65f60
     - ffe1a0f and 8f0a1fe
   * - ``queue_full``, 8 and 4 banks
     - fails: no answer 4,000 cycles after the command with the ACK at E+8 to
       E+11, for a read, an unload and a close (12 errors)
     - passes
     - passes
   * - ``late_load``, main cases
     - fails: a load 2^20 ticks past keeps its tick; the load 2^21 - 1 ticks
       past, and every later deadline, is never reported (13 errors)
     - passes
     - passes
   * - ``late_load``, a load 2^21 - 1 ticks past accepted 1 to 40 cycles
       before a tick ends (4 banks)
     - not run
     - fails for 1 and 2 cycles: the lane reads the deadline 2^21 past, keeps
       it and files it 2^21 ticks ahead, unreported
     - passes

Lines of the failing runs:

.. code-block:: text

   85eadbd, 8 banks:
   ERROR cyc 4480 time_us 201327705: read of conn 47, ACK at E+8: no answer 4000 cycles after E; ready ack0 1 ack1 0 cmd 0
   ERROR cyc 31598 ...: load 2^21 - 1 ticks past, from the start of the next tick: not reported within 104 cycles
   ERROR cyc 57198 ...: load 3 ticks ahead, from the start of its tick: not reported within 104 cycles

   de65f60, 4 banks:
   ERROR cyc 159528 time_us 218105760: load 2^21 - 1 ticks past, 1 cycles before tick 1048697 ends: read returns kind 2 tick 3145850
   ERROR cyc 172397 time_us 218105776: load 2^21 - 1 ticks past, 1 cycles before its tick ended: not reported within 12904 cycles of the next tick

Lines of the passing runs on ffe1a0f (``signoff run --only lock,design,bench``
on 22ec4e5, eight banks); 8f0a1fe gives the same lines (bench of 3540f7c,
whose read-back check takes only the accepting edge's now_tick):

.. code-block:: text

   read of conn 47, ACK at E+8: ACK accepted at E+8, answered 40 cycles after E, context before the ACK
   load 2^21 - 1 ticks past, from the start of the next tick: reported after 28 cycles
   load 2^21 - 1 ticks past, 1 cycles before its tick ended: reported 12829 cycles into the next tick
   load 2^21 - 1 ticks past, 12 cycles before its tick ended: reported 42 cycles into the next tick

A load accepted in the last few cycles of a tick reaches the wheel after that
tick's sweep has begun, so it is reported when the tick after begins; from 12
cycles before the tick it is reported in the next one, as an ACK is at the
ports. The runs answer the commands of ``queue_full`` 40 to 44 cycles after
acceptance against a bound of 258 derived from the documents, and report the
loads 28 to 46 cycles into their tick against the sweep budget of 104.

The tool takes at most twelve bench runs, so the two runs share entries with
``order`` and ``latency`` (``+test=order,queue_full``,
``+test=latency,late_load``), the core being reset between them. Sign-off
noted 49 to 56 s for the twelve runs on a loaded machine, against its
budget of 40 s.
