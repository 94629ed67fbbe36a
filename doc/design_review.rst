Ganymede-PTO design review
==========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added cases P1 to P5. Every one of those cases held for the
plan as first written, and the specification now carries its fix. The clock
gates were reviewed the same way, from the requirements and the specification's
clock-gate section alone, which gave cases G1 to G10. Each of them was then
checked against the RTL, and where a case does not hold, the fix column gives
the reason. The last column names the testbench run (``+test=NAME``) or flow
check that covers a case.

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
   * - G1
     - From a random power-up state, the pending-set words and the level-1
       and due-list heads, whose gate enables do not name the reset, keep
       stale bits and pointers, and the first set bit sends stale work to the
       lanes.
     - high
     - Does not hold. ``ring_used`` resets high, so the pending-set words'
       gates are open from the first reset edge and the clear pass empties
       every word before ``ring_used`` can fall. The clear pass writes zero to
       every head through that head's own enable. Every other gated group
       holds data behind valid bits that stay on the free-running clock, and
       the two groups that reset name the reset in their enables. The
       specification now gives the reset of each group.
     - ``resets`` (core reset part), ``pending``
   * - G2
     - Each revision stitches its scan chains after placement and reorders
       them after the clock tree, so the trimmed revision's scan connections
       differ from the frozen netlist's, which is more than buffering and
       sizing.
     - high
     - Holds, in the flow and not in the RTL. The trimmed revision's
       placement now connects each chain's flops in the order of the base
       revision's clock-tree database and fails if a flop or chain differs,
       and its clock tree stage skips the reorder, so shift hold is met by
       buffers alone.
     - the trimmed revision's placement stage, and the frozen logic
       comparison with the base's final netlist in its sign-off
       configuration (not yet run on a full build)
   * - G3
     - An ``ICGx2`` cell drives one sixth of a ``BUFx12``, and 156 gates have
       62 to 290 flops below them, so the clock-pin slew limit fails unless
       buffers stand below each gate.
     - medium
     - No RTL change. The specification already lets the x2 cell drive only
       the first buffers of a large group, and the tree builder builds each
       gated net's tree below its gate. The tree has not yet been built on the
       gated netlist.
     - none yet on the gated netlist (clock-pin slew in ``make
       layout-figures`` and the sign-off slew check)
   * - G4
     - If the lane took events in consecutive cycles, event A in L5 would read
       event B's values, which the group loaded on ``valid3`` overwrites a
       cycle after A's. The L2 and L3 group on ``valid1`` would fail the same
       way.
     - medium
     - Does not hold. The lane starts no event while ``valid1`` is high, so
       events start at least two cycles apart and each group holds its event
       through both of its stages. The specification now states the rule.
     - ``workload`` (every lane starts events two cycles apart)
   * - G5
     - A bank queue with one entry that is popped and written in one cycle
       would not load its head, and a valid bit kept in a gated group would
       never clear. The close entry, request register, command capture and
       answer groups were suspected of the same pattern.
     - medium
     - Does not hold. The head's enable includes a write while the head is
       free, popped in that cycle included. Every valid bit, count and
       pointer stays on the free-running clock, and each of the 21 enables in
       the RTL is exactly the condition under which its registers loaded
       before they were gated.
     - ``workload``, ``order``, ``commands``
   * - G6
     - A gate enable stuck at 1 in a group whose registers keep their own
       enables changes no output, so such mutants survive.
     - medium
     - No monitor is added. The mutants check replaces a mutant that a proof
       shows changes no output, with the clock gates modelled, so a
       power-saving enable whose extra loads nothing uses is not counted as a
       survivor. A survivor that does change an output gets a better test.
     - mutants check
   * - G7
     - After a core reset alone, the core's configuration returns to the
       defaults while the ring side keeps the written values, and nothing
       sends them again.
     - medium
     - Does not hold. The ring side loads its holding register and toggles
       the request again after every acknowledge, so the core takes the
       written values within 16 ``ring_clk`` cycles of release, before the
       clear pass ends. The specification now says so.
     - ``resets`` (granularity written, core reset in mid-traffic, later
       deadlines checked against the written value, then the ring reset)
   * - G8
     - The core-side configuration registers and the ring-side counter
       shadows took data from the other domain through a gated clock, with
       the synchronized toggle only in the gate's enable. The counter holding
       register's new-snapshot enable seemed not to wait for the previous
       transfer's acknowledge.
     - medium
     - Both receivers are back on the free-running clock, where the toggle is
       an enable at the flops themselves, which leaves 259 gates. The holding
       registers already load only once the previous transfer has been
       acknowledged, and the specification now says so.
     - ``ring``, ``resets``; the crossings check at
       sign-off, not yet run on this netlist
   * - G9
     - The tap of each SRAM's clock branch is chosen from the raw clock
       arrival with a 40 ps margin, not from the derated hold slack at the
       fast corner.
     - low
     - No change. The margin only chooses the branch. Hold at the fast
       corner with 5% OCV is judged at sign-off, and the hold repair after
       the tree fixes what the choice leaves.
     - sign-off hold check at the fast corner
   * - G10
     - Shift paths between flops on different leaf nets may need 700 to
       1,000 hold buffers, not a few.
     - low
     - No change. A ``BUFx2`` takes 0.073 um2, so even 1,000 of them add
       about 73 um2, under 0.2 points of utilization at either outline.
     - sign-off hold check in shift mode
