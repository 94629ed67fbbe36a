Ganymede-PTO design review
==========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added cases P1 to P5. Every case below held for the plan
as first written, and the specification now carries its fix. The last column
names the testbench run (``+test=NAME``) or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The sweep detached a slot and filed its head elsewhere; a queued
       request for the second entry then unlinked it with a stale link and
       lost the rest of the new list.
     - high
     - No detached list: the sweep takes the slot's head again and again,
       each step one list operation, and overlapping operations are held
       apart.
     - ``crowd`` (earlier deadlines hitting the slot being swept)
   * - R2
     - An earlier deadline written at cycle 7 was still reachable only from
       a bucket 20 ms away at cycle 12.
     - high
     - The sweep files every waiting request before it empties a slot, and
       an already-due deadline is reported by the lane.
     - ``latency``
   * - R3
     - A slot holding all 2,048 connections plus the request load needed
       117% of a tick with one list operation at a time.
     - high
     - Four list operations in flight; the sweep's chain reads the next
       head as soon as the previous read returns; lateness under crowding
       is stated.
     - ``crowd``
   * - R4
     - With ``exp_ready`` low, a lane stalled on its record while the wheel
       waited on that lane, the other lanes filled the request queue, and
       nothing drained it afterwards.
     - high
     - A request that finds its slot full sets a bit in the pending set, so
       a lane never waits on the wheel; the sweep waits only on the lane at
       its head.
     - ``backpressure``, ``pending``, ``resume``
   * - R5
     - A probe record waited in the collector while an unload passed the
       lane and answered; a reload of the connection was then probed with
       the old count.
     - high
     - An unload or close answers only after every record its lane emitted
       before it has left ``exp_*``.
     - ``commands``
   * - R6
     - The probe deadline was timed from the ACK's arrival, so a delayed ACK
       moved it 1.04 ms late.
     - medium
     - The ACK event carries the age of the timing packet, and the deadline
       counts from its send time.
     - ``arith``, ``order``
   * - R7
     - Clamping at the 4.19 s horizon reported a backed-off probe 0.33 s
       early and stopped the backoff.
     - medium
     - Deadlines keep their value up to a 32 s cap in 22-bit ticks; the
       wheel files a deadline beyond its horizon in the farthest slot and
       again when swept.
     - ``wheel``
   * - R8
     - A transfer completed in the cycle a reset arrived, and the reset then
       dropped it.
     - medium
     - Ready and valid outputs are ANDed with the synchronized reset (see
       P4 for its assertion).
     - ``resets``
   * - R9
     - The macro row (413.5 um) was longer than the 410 um core.
     - high
     - The macro row sets the core's length, and utilization sets the
       height.
     - floorplan check in CI
   * - R10
     - Strip steps of 2.16 um gave 55.2% or 56.7%, never 56%.
     - medium
     - East and west pins on M4 only; the strip is the smallest multiple of
       the 0.048 um M4 pitch that reaches 56%.
     - pin comparison and utilization scripts (trimmed revision)
   * - R11
     - A bank queue and the scan flops were under-counted, so the cell
       budget was low.
     - medium
     - Budget raised to about 55,000 cells; the bank count is set from the
       first synthesis.
     - run records of the first synthesis
   * - P1
     - File requests for adjacent entries X and Y of one list started
       together; each then read the other as a neighbour, and either both
       waited for ever or one wrote a stale link and lost timers.
     - high
     - At most one list operation per bank; a link update aimed at an entry
       that another operation holds is applied to that operation's copy of
       the word, so the holder commits with current links. Link updates
       queue in order ahead of later reads, and closes use a channel of
       their own.
     - ``crowd``
   * - P2
     - After a loss deadline expired no timer was armed, so a connection
       whose retransmission was also lost stalled for good.
     - high
     - A reported loss deadline re-arms a probe deadline one probe timeout
       later, with the backoff count unchanged.
     - ``wheel``, ``arith``
   * - P3
     - One space field and per-space flags could not fold three spaces
       into one timer: an ACK for Initial disarmed a pending Handshake probe,
       or timed it from the wrong packet.
     - medium
     - The flags are connection-wide, and the event carries the timing
       packet's own space and age, chosen by the receive pipeline as the
       earliest probe deadline over the spaces.
     - ``arith``, ``order``
   * - P4
     - Asynchronous reset assertion pulled ready and valid outputs low at
       any time, inside a running neighbour's setup window.
     - medium
     - Reset assertion is synchronized as well as its release, so ports
       close on a clock edge together with the logic behind them; the
       minimum reset length covers it.
     - ``resets``
   * - P5
     - A deadline filed just after an early cascade landed in the coarser
       slot already cascaded and was reported 4.19 s (or 65.5 ms) late.
     - medium
     - Filing by distance from the sweep's base, with the base moved before
       the cascade, puts every deadline in a cascaded range at the finer
       level and one a whole turn ahead in the coarser slot's next turn.
     - ``wheel``
