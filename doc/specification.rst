Ganymede-PTO specification
==========================

Ganymede-PTO keeps the RFC 9002 loss-detection state of the 2,048 connections
of an 800G SmartNIC that have data in flight, and reports each connection's
loss or probe deadline when it passes. The context manager loads a connection
when it starts sending and unloads it when it is idle, so the block only ever
holds the active part of the connection table. Two receive pipelines feed it
one ACK event each per cycle, and the retransmit scheduler takes its expiry
records. This document is the plan of the block: what it does, how it is
built, and how it is floorplanned and clocked. The signals and registers that
you see at the boundary, with the outcome wherever requests meet, are given in
the interface description (Ganymede-PTO interface).

Function
--------

Each loaded connection has one RTT estimate and one timer. The receive
pipeline folds the three packet-number spaces into that timer before it sends
an ACK event. It picks the packet that times the timer (the oldest packet
still waiting to be declared lost, else the ack-eliciting packet whose
space gives the earliest probe deadline, with application data left out until
the handshake is confirmed), and sends its age and its space with the event.
The engine then does the rest.

On every ACK event the lane of the connection's bank:

1. updates the RTT estimate when the event carries a new sample, as RFC 9002
   section 5 sets it,
2. resets the probe backoff count to zero,
3. arms a loss deadline when a loss candidate is pending, else a probe
   deadline when ack-eliciting data is in flight, else disarms the timer,
4. reports the deadline at once, and re-arms, when it is already due.

The timing wheel reports each armed deadline once its 16 us tick has come.
The lane checks the report against the connection's current state, so an
ACK that moved the deadline in the meantime cancels it. A reported loss
deadline re-arms as a probe deadline one probe timeout from now, with the
backoff count unchanged and the same space. A reported probe deadline
increments the backoff count, saturating at 15, and re-arms in the same space
one doubled probe timeout from now.

Arithmetic
~~~~~~~~~~

All times inside the lane are whole microseconds, and deadlines are 22-bit
counts of 16 us ticks. Divisions are right shifts that truncate.

.. list-table:: RTT update, on an event with the sample flag set
   :header-rows: 1

   * - case
     - update
   * - first sample (sampled flag clear)
     - ``min_rtt = latest``, ``smoothed = latest``, ``rttvar = latest >> 1``,
       sampled flag set
   * - later sample
     - ``min_rtt = min(min_rtt, latest)``; ``delay = handshake_confirmed ?
       min(ack_delay, max_ack_delay_ms * 1000) : ack_delay``;
       ``adjusted = latest >= min_rtt + delay ? latest - delay : latest``
       (with the new ``min_rtt``);
       ``rttvar = (3 * rttvar + |smoothed - adjusted|) >> 2``;
       ``smoothed = (7 * smoothed + adjusted) >> 3``

Until the first sample the lane computes with ``smoothed = initial_rtt`` and
``rttvar = initial_rtt >> 1``, where ``initial_rtt`` is the ring register
(default 333,000 us). The stored fields are then left as loaded.

.. list-table:: Timer arithmetic
   :header-rows: 1

   * - quantity
     - value (us unless stated)
   * - probe timeout ``pto``
     - ``smoothed + max(4 * rttvar, granularity) + (space == 2 ? max_ack_delay_ms * 1000 : 0)``
   * - probe delay at count ``b``
     - ``min(pto << b, 32,000,000)``
   * - loss delay
     - ``r + (r >> 3)`` with ``r = max(smoothed, latest)``, at least ``granularity``
   * - send time of the timing packet
     - ``now - 16 * age`` (32-bit, wrapping)
   * - loss deadline after an ACK
     - send time + loss delay
   * - probe deadline after an ACK
     - send time + probe delay at count 0
   * - deadline after a report
     - ``now`` + probe delay at the new count
   * - deadline tick
     - bits 25 to 4 of ``(deadline_us + 15)``, so a tick is never earlier than
       the deadline
   * - due
     - ``(now_tick - deadline_tick) mod 2^22 < 2^21``

``now`` is ``time_us`` as sampled two ``clk`` edges earlier (the port
register and the distribution register of the time base, at the west edge),
and ``now_tick`` is its bits 25 to 4. A deadline tick is due from the first
cycle in which ``now >= 16 * tick``, two cycles after ``time_us`` reaches
that count, so it is never reported before the deadline. A
deadline that re-arms after a report is at least ``now_tick + 1``, so a zero
probe timeout cannot repeat a report within one tick. The probe delay is
capped at 32 s, which keeps every armed deadline within the 2^21 ticks
(33.5 s) that the modulo compare can order.

An ACK that disarms the timer clears only the kind, and the deadline tick
and space keep their old values, as an unload or close leaves them. Kind 3 is
reserved, and a context that holds it gives undefined results.

A load is filed by the wheel like any other deadline, and the lane never
reports it, so a load whose deadline has already passed is reported by the
sweep when the next tick begins (the tick after that for a load accepted in
the last 12 cycles of a tick). The command unit registers ``now_tick``
with each command it accepts, and for a load whose deadline tick is then
2^20 ticks or more past (``(now_tick - tick) mod 2^22`` from 2^20 to
2^21 - 1) it passes that ``now_tick`` to the lane as the deadline tick, so
that the deadline is still due when the sweep meets it, even when a tick
boundary falls between acceptance and the lane. A load less than 2^20 ticks
past keeps its tick. The sweep's due
test and the lane's check of an expiry event both read the modulo rule, so
together these hold as long as the sweep lags ``time_us`` by less than 2^20
ticks, which ``time_us`` counting at real rate guarantees.

The deviations from RFC 9002 and every saturation are listed in the
interface description.

Ordering
~~~~~~~~

Events and commands on one connection take effect in the order in which they
enter its bank queue. The dispatch keeps acceptance order between the two
ACK ports, port 0 first when both are accepted in one cycle. A command's marker
waits while an intake still holds an ACK event for the same connection that
was accepted at or before the edge that accepted the command, so every such
event takes effect first. While no marker waits, each intake's count of
entries ahead of a marker follows the entries present (its valid places less
this cycle's pop), and once the marker arrives that count only falls as those
entries leave. An ACK event accepted at a later edge is therefore never taken
as older than the command and never holds the marker back. The marker takes a
write place that the ACK events leave free in its bank queue, and once it has
been clear to go for 8 cycles the dispatch holds back ACK events for that bank
until the marker is in, so steady traffic cannot starve a command. Only that
one lane writes a connection's state, so the state seen by the command
response, and by every expiry report, is that of a well-defined point in the
connection's event stream.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - copies
     - role
   * - intake
     - ``pto_intake``
     - 2
     - port register, two-entry skid buffer, bank range check
   * - dispatch
     - ``pto_dispatch``
     - 1
     - routes both ports' events and command markers to bank queues in order
   * - bank queue
     - ``pto_bank_queue``
     - NUM_BANKS
     - 8 entries, up to two writes and one read a cycle
   * - lane
     - ``pto_lane``
     - NUM_BANKS
     - RTT and timer pipeline, owns the RTT SRAM, only writer of a connection
   * - bank port
     - ``pto_bank_port``
     - NUM_BANKS
     - owns the deadline SRAM's port, per-entry lock, link updates for the wheel
   * - wheel
     - ``pto_wheel``
     - 1
     - list engine, sweep, bucket heads, request slots and pending set
   * - expiry collector
     - ``pto_expiry_collector``
     - 1
     - round robin over the lanes onto ``exp_*``
   * - command unit
     - ``pto_cmd_unit``
     - 1
     - one command in flight, response on ``cmd_rsp_*``
   * - ring node
     - ``pto_ring_node``
     - 1
     - ring frames, configuration registers and counter shadows, ring domain
   * - counters
     - ``pto_counters``
     - 1
     - event counters in the core domain
   * - time base
     - ``pto_timebase``
     - 1
     - registers ``time_us``, gives ``now_us`` and ``now_tick``
   * - reset
     - ``pto_reset_sync``
     - 2
     - reset synchronizer of each domain
   * - wrappers
     - ``pto_sram_256x64``, ``pto_sram_64x28``, ``pto_sync2``,
       ``pto_clock_gate``
     -
     - SRAM macros, two-flop synchronizers and clock gates

NUM_BANKS is the sizing parameter of the top level. It is 8, which gives the
2,048 connections in eight banks of 256. Connection ``c`` lives in bank
``c[2:0]`` at entry ``c[10:3]``. A build with fewer banks (4 to 8 are
accepted) drops every event for a connection whose bank is not built and
counts it.

Memories
~~~~~~~~

Each bank has two ``fakeram_256x64`` macros addressed by the entry. Neither
has a write mask, so every partial update is a read-modify-write. All words
read zero after the clear pass that follows a core reset, and a zero word is
an idle connection: not loaded, disarmed and on no list.

.. list-table:: RTT word (RTT SRAM, lane only)
   :header-rows: 1

   * - bits
     - field
   * - 18:0
     - ``min_rtt`` (us)
   * - 37:19
     - ``smoothed`` (us)
   * - 56:38
     - ``rttvar`` (us)
   * - 60:57
     - backoff count
   * - 61
     - sampled flag
   * - 62
     - loaded flag
   * - 63
     - zero

.. list-table:: Deadline word (deadline SRAM, shared by the lane and the wheel)
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - deadline tick
   * - 23:22
     - kind: 0 none, 1 loss, 2 probe
   * - 25:24
     - packet-number space of the timing packet
   * - 39:26
     - peer's ``max_ack_delay`` (ms)
   * - 51:40
     - ``next`` link
   * - 63:52
     - ``prev`` link

A link is 12 bits. With bit 11 set it names connection ``link[10:0]``. With
bit 11 clear and bit 8 set it names a bucket: level ``link[7:6]`` (0 to 2 for
the three wheel levels, 3 for the due list, slot 0) and slot ``link[5:0]``.
Zero is the end of a list in ``next``, and an entry that is on no list has
``prev`` zero. Only a list head has a bucket in ``prev``, so an entry can be
unlinked without a search.

The wheel has two ``fakeram7_64x28`` macros, one for the heads of level 2 and
one for level 3, each word holding a 12-bit link in bits 11:0 (bits 27:12 are
written zero). The 64 heads of level 1 and the head of the due list are
flip-flops.

Lane
~~~~

The lane takes one event at a time from three sources, in this priority: a
command marker or ACK event at the head of its bank queue, an expiry event from
the wheel, and its own re-arm. (A re-arm is never needed separately, because
the report and the re-arm are worked out in the same pass.) An event starts
only when no event for the same entry is in the pipeline and the bank port
finds the entry unlocked. The pipeline is:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0 (cycle 2)
     - read both SRAMs (the bank port grants the deadline SRAM)
   * - L1 (cycle 3)
     - read data registered beside the macros
   * - L2 (cycle 4)
     - RTT update; ack-delay limit and ``max_ack_delay`` in us
   * - L3 (cycle 5)
     - probe timeout, loss delay, send time
   * - L4 (cycle 6)
     - probe delays at both counts, deadlines and ticks, kind
   * - L5 (cycle 7)
     - due check; writes of both SRAMs; file request; expiry record; command
       response

A read and its write are five cycles apart, so reads fall on one parity of
cycle and writes on the other, and the lane can start an event every second
cycle. Up to three events are in the pipeline, on three different entries.

At L5 the lane sends a file request to the wheel when the new state is armed
and the entry is on no list, was disarmed, or has moved to an earlier tick. A
later deadline on a linked entry is written in place, and the wheel files it
again when it meets it. A disarmed entry is left where it is, and the wheel
drops it when it meets it.

A command marker takes its data from the command unit, which holds it for the
whole command.

.. list-table:: Commands in the lane
   :header-rows: 1

   * - command
     - response data
     - new state
   * - load
     - zero
     - RTT word and deadline fields from the command (the tick as
       Arithmetic gives it), loaded flag set, links kept; file request if
       armed
   * - unload
     - context before the command
     - loaded flag, kind and backoff cleared, links kept
   * - close
     - zero; the idle context for an idle connection
     - as unload
   * - read
     - context
     - unchanged

A command completes only once every expiry record that its lane emitted
before it has been taken at ``exp_*``. The lane takes no further event until
then.

Bank port
~~~~~~~~~

The bank port owns the deadline SRAM's single port. The lane's write at L5
always has the port. Otherwise the lane's read and the wheel's next access
alternate when both ask. A lane read or a wheel read opens a read-modify-write
on its entry, and its write (or, for the wheel, an abort) closes it. At most
one read-modify-write is open on an entry, and any other access to that entry
waits. The lock is local to the bank, because only that bank's lane and the
wheel's accesses to that bank can touch the entry.

.. list-table:: Wheel requests to a bank port
   :header-rows: 1

   * - request
     - action
   * - read
     - lock the entry, read it, return the word with the request's tag
   * - write
     - write the whole word and unlock (closes a read)
   * - abort
     - unlock without writing (closes a read)
   * - set next, set prev
     - lock, read, replace one link, write, unlock
   * - clear
     - write zero (used by the clear pass)

Reads and link updates are taken in order from one queue. Writes and aborts
come on a second channel that is served first, since they only close a lock
that their own operation holds. Without that channel a link update queued
ahead of an operation's own abort would wait on that operation's lock for
ever.

Wheel
~~~~~

The wheel keeps three levels of 64 slots (16 us, 1.024 ms and 65.5 ms) and a
due list, as doubly linked lists through the deadline words with insertion at
the head. One list engine owns every link, and the sweep is one of its users.

**Filing.** Let ``W`` be the last tick that the sweep has finished and
``F = W + 1`` the filing base. An entry with deadline tick ``d`` joins the due
list when it is due by the modulo rule (Arithmetic) and ``d - F``, read as a
signed 22-bit number, is below 0. Any other entry reads ``d - F`` as unsigned
and goes

.. list-table::
   :header-rows: 1

   * - distance ``d - F`` (mod 2^22, unsigned)
     - bucket
   * - 0 to 63
     - level 1, slot ``d mod 64``
   * - 64 to 4,095
     - level 2, slot ``(d >> 6) mod 64``
   * - 4,096 to 262,143
     - level 3, slot ``(d >> 12) mod 64``
   * - 262,144 and more
     - level 3, slot ``((F >> 12) + 63) mod 64``, filed again when swept

An entry that is not due lies up to 2^21 ticks ahead of ``now_tick``, and so
up to 2^21 ticks plus the sweep's lag ahead of the base. One just under 2^21
ticks ahead of a lagging base therefore takes the far slot of level 3. A due
entry at or ahead of the base, which occurs only while the sweep lags, is
filed by its distance and reported when the sweep reaches its slot.

**Sweep.** When the sweep has finished tick ``W``, it moves the base to
``F = W + 1`` at once, before ``F`` is due. If ``F`` is a multiple of 4,096 it
first empties level-3 slot ``(F >> 12) mod 64``, filing each entry again
against the new base, and if ``F`` is a multiple of 64 it then empties level-2
slot ``(F >> 6) mod 64`` the same way. These cascades run during the tick
before ``F``, one level-1 slot ahead. With distance filing, a deadline in the
range of a coarser slot that is being or has been cascaded is always filed at
the finer level, and one a whole turn ahead lands in the same coarser slot for
its next turn, so no entry waits a full turn of a level. Once ``now_tick``
reaches ``F``, the sweep files every request that was waiting when ``F``
became due, then empties the due list and level-1 slot ``F mod 64``, and then
sets ``W = F``.

To empty a slot the sweep takes its head again and again, each step one list
operation: a disarmed entry is unlinked, a due entry is unlinked and sent to
its lane as an expiry event, and any other entry is filed again. Each entry
not yet swept stays on a consistent list. The sweep waits only when the lane
of the entry at the head cannot take an expiry event, and requests are served
meanwhile. It goes on as soon as one of the lanes that refused can take an
event again, or a request changes the head of the slot or of the due list.

**Requests.** Each lane has one request slot at the wheel. A request that
finds its lane's slot full sets the connection's bit in the 2,048-bit pending
set instead, so a lane never waits on the wheel. A file request makes the
entry's list membership match its current deadline: it unlinks the entry if
it is linked, and links it at the head of its bucket if it is armed. A repeated
request is harmless.

**List operations.** Up to four list operations are in flight, at most one
in each bank. An operation reads its entry through the bank port, which
locks the entry. When the word returns, the operation knows its neighbours
and the bucket it leaves, and at commit it reads the head of the bucket it
joins. A link update aimed at an entry that another operation holds is not
sent to the bank: it is applied to that operation's copy of the word, so the
holder commits with current links. Link updates to other entries are posted
to the bank's in-order queue, where a later read of the same entry waits
behind them. Once committed, an operation writes its own word (which unlocks
it), posts link updates to its neighbours and updates the bucket heads, and
a later commit waits for a head write still in flight. An operation aborts
only when its lane refuses an expiry event, and then unlocks its entry and
starts again later. The sweep's chain issues the read of the next head as
soon as the previous read returns. While the sweep empties a slot, a request
that came after the slot became due, from a lane's request slot or from the
pending set, starts an operation only when it leaves a place free for the
chain, so such requests do not slow the sweep. An operation holds its place
for at least its read round trip, six cycles.

Expiry collector and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a two-entry expiry buffer, and the collector moves one record a
cycle onto the ``exp_*`` register, round robin over the lanes. It tells each
lane when one of its records has been taken, so the lane knows how many are
still outstanding.

The command unit takes one command at a time. It checks the bank, passes a
marker through the dispatch to the connection's bank queue, holds the command
data for the lane, waits for the lane's response and presents it on
``cmd_rsp_*``. A command for a bank that is not built sends no marker. The
check state then sets a register that, in the next cycle, loads status 2 and
the all-zero word of the missing lane and raises ``cmd_rsp_valid``, at the
second edge after the accepting one.

The answer is a multicycle path. The unit's connection register loads only
when a command is accepted in the idle state, and the unit then spends one
cycle in the check state. From there it passes the mark state before it waits
for the lane, or for a bank that is not built loads the zero answer a cycle
later from that register. The answer registers therefore never load on the edge after the
connection changes, at any bank count. The timing constraints give the paths
from the connection register to the answer registers and to their clock
gate's enable two periods (hold on the launch edge). Those paths cross the
bank select from the centre to the far banks and back, about 1.3 ns on
global-route parasitics. The project's formal check (``make formal``) proves
on the command unit, with ``scan_en`` low, that the answer gate's enable is
low in every cycle right after the connection changes. It proves this at
eight and at four banks and refutes it on two bad copies of the unit: one
whose gate also opens for a lane's answer in the check state, and one, at
four banks, that loads the zero answer in the check state.

Register ring and clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames enter at ``ring_in_*``, pass the node in exactly two ``ring_clk``
cycles and leave at ``ring_out_*``. The granularity and the initial RTT live in
the ring domain. They reach the core through a two-phase handshake: the ring
side loads a holding register and toggles a request, the core side sees the
toggle through a two-flop synchronizer, takes the holding register and
returns the toggle as the acknowledge, and the ring side loads the holding
register again only once the acknowledge matches. The counters cross the
other way in the same manner into ring-domain shadows, so a ring read never
waits on the core. A value reaches the other domain within 16 cycles of the
slower clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 1.25 ns (800 MHz)
     - every engine register and all SRAMs
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - ring node, configuration registers, counter shadows

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each passes
a two-flop synchronizer in its own domain for both assertion and release, so a
domain enters and leaves reset on its own clock edge, and its ports close on
that same edge. The raw reset reaches only the synchronizer. ASAP7 has no scan
flop with an asynchronous reset, so every other register resets synchronously
and only control state is reset. In ``test_mode`` the synchronizer is
bypassed and the raw reset drives the domain directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles, clocks running
     - the core's ports close two ``clk`` edges after ``rst_n`` falls; every
       queue, pipeline, list and connection is cleared; after release the
       engine writes zero to every SRAM word (256 cycles) and only then
       opens its ports; counters restart from zero; the core's copies of
       granularity and initial RTT hold their defaults while in reset and
       take the ring-side values again within 16 ``ring_clk`` cycles of
       release
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clocks running
     - ``ring_out_valid`` falls and frames in flight are lost; granularity and
       initial RTT return to their defaults and reach the core within 16
       ``ring_clk`` cycles of release; the core keeps running

Each ready and valid output is ANDed with its domain's synchronized reset, so no
transfer completes while the logic behind it is in reset. A reset of one
domain alone leaves the other domain's state intact. The crossings survive it
because each side holds its holding register still while it is in reset and
while its handshake has not settled, and the minimum lengths cover the
two-flop synchronizers of the other side.

The configuration needs no write after a reset of either domain, because the
ring side loads its holding register and toggles the request again after
every acknowledge, so the two registers are sent to the core over and over.
After a core reset alone, the core takes the values last written over the
ring within 16 ``ring_clk`` cycles of release. With ``ring_clk`` running that
is well before the clear pass ends (256 ``clk`` cycles, 64 ``ring_clk``
cycles), so no event sees the defaults. After a ring reset alone, the ring
registers return to their defaults and the core takes those in the same way
while it keeps running.

``ring_clk`` may stop in function, or never start. The core then keeps the
configuration that it last took, which is the defaults after a core reset,
and takes the ring's values within 16 ``ring_clk`` cycles once ``ring_clk``
runs, after a ring reset if it has never run.

Floorplan
---------

The block is a rectangle about 4.5 times as long as it is tall, placed between
the receive pipelines to the north and the retransmit scheduler to the south.

.. list-table:: Main sizes
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - cell area
     - 15,442 um2
     - synthesized netlist with every flop counted as its scan twin
   * - macro area
     - 11,411 um2
     - 16 x 702.24 um2 (256x64) plus 2 x 87.78 um2 (64x28)
   * - core
     - 496.0 x 108.5 um
     - 50% utilization of cells and macros at a 4.5:1 outline, the width
       rounded up to the 16 um pitch of the M8 and M9 straps and the height
       to whole row pairs (4.57:1, 49.9%)
   * - bank tile width
     - 55.7 um
     - 2 x 16.72 um SRAMs plus a 22.2 um channel
   * - macro row
     - 10 um at each end, a 30.1 um centre gap
     - the channels take the rest of the width
   * - die
     - 500.364 x 112.860 um
     - core plus 40 sites (2.16 um) at each side and 8 rows (2.16 um) at the
       top and bottom for the pin stubs
   * - trim strip
     - 11.904 um (248 M4 pitches)
     - smallest multiple of the 0.048 um M4 pitch that takes the core to 56%
   * - trimmed core
     - 496.0 x 96.39 um (357 rows), 56.16%
     - the core height less the strip, cut to whole rows
   * - trimmed die
     - 500.364 x 100.956 um
     - the die less the strip, so the south margin grows to 2.41 um

The plan sized the core from the macro row, at about 416 um with 12 um
channels, for about 8,500 um2 of cells. The cells came out nearly twice as
large. At the shortest macro row (413.5 um with 12 um channels) the core would
be 127 um tall at 50%, a 3.2:1 outline, so the outline's proportions set the
width instead and the channels are wider.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the design of commit 8f0a1fe. Every figure in the
table above comes from its scan-inserted netlist, the synthesized netlist with
every flop counted as its scan twin (19,923 scan flops and 259 clock gates;
floorplan stage of run make-4), and both revisions are built from that
netlist. The base core is 496.044 x 108.540 um at 49.9% (cells and macros
over the core). The trimmed revision keeps the north edge where it is and
removes a strip of 11.904 um along the south edge, which gives 56.02% over
the core less the strip and 56.16% once the core is cut to 357 whole rows
(run trim-make-4). Placement, clock tree and repairs add cells on top of
these figures. The floorplan stage derives
the strip from the netlist each time it runs. In the trimmed die the rows
and the routing tracks of every layer keep their places measured from the
north edge, so the rows stay on the M2 track pattern, whose offsets the
platform counts from the south edge.

The 16 bank SRAMs form one row across the middle of the height, in the
trimmed revision the middle of the trimmed core: kept at its base distance
from the north edge, the row left the whole strip to the south band (22.4 um
against 32.0 um north of the row), and that revision's global route did not
converge (run trim-place-2). Centred, the bands are 28.9 and 25.5 um high,
the row's bottom snapped up onto the 2.16 um grid that rows and M4 tracks
share. In each tile
the deadline SRAM is mirrored so that its pins face east, the RTT SRAM's pins
face west, and the lane and bank port sit in the channel between them and in
the bands above and below it. Neighbouring tiles meet at their pinless edges.
Banks 0 to 3 lie west of centre and 4 to 7 east of it. The centre gap holds the
wheel, its two small SRAMs and the expiry collector, so the expiry pins drop
straight to the south edge and every bank is within 200 um of the wheel. The
north band carries the intake, the dispatch buses and the bank queues. The
south band carries the bank ports' buses to the wheel. Both cross the macro
row only within their own tile's channel.

Every macro stands on a multiple of 2.16 um in y, the common pitch of the rows
(0.27 um) and the M4 tracks (48 nm). Both SRAM types carry their signal pins
as M4 bars one track apart, so a macro off that grid has every pin between
two tracks and cannot be routed cleanly at its pin edge.

ACK port 0 sits over the west half of the north edge and port 1 over the east
half, with ``clk`` and ``rst_n`` at the centre. Expiry pins are centred on the
south edge. Command, response and ring output pins are on the east edge, and
``time_us``, the ring input, ``ring_clk``, ``ring_rst_n`` and the test inputs on
the west. East and west pins use M4 only and lie in the upper 60 um of their
edges, clear of the strip that the trimmed revision removes. Each pin is one
track wide and reaches 0.24 um into the die along its M4 track, and the pins of
an edge are spread evenly over 58 um, so the 351 east pins take every third or
fourth track. Signals use M1 to
M7, and M8 and M9 carry the top-level grid.

Clock, power and test
---------------------

The clock enters at the centre of the north edge. The flow builds the tree
itself, from the registers up to the port, and balances it afterwards. The
tool's own builder balanced the gated branches against the ungated ones only
coarsely, which left 242 ps of register skew and up to 693 ps of insertion at
the slow corner in the first routed design.

.. list-table:: Clock tree levels, from the port down
   :header-rows: 1

   * - level
     - cell
     - drives
   * - root and trunk
     - BUFx24
     - at most six trunk or branch buffers
   * - branch
     - BUFx16f
     - at most six leaf buffers or clock gates
   * - leaf
     - BUFx12, or an ICGx4 clock gate
     - at most 20 registers within 30 um
   * - repeater
     - BUFx16f
     - any clock wire longer than 70 um
   * - pad
     - BUFx2
     - a branch whose registers arrive early

Each level first splits its sinks at the middle of the SRAM row, so that
the north and the south band each get a tree of their own, and then halves
each side across its longer side until a group is small enough for one
buffer, which stands at the group's centre. The trunks therefore follow the
block's length in both bands, every branch stays within its own part of the
core, and only the root net, which takes the tops of both bands' trees,
crosses the SRAM row, upright on the vertical layers. Without the split
the groups above the leaves took sinks from both bands, their buffers stood
in the channels at mid-height, and their nets ran along the row, where M6
is the one horizontal layer free over the SRAMs; on the trimmed revision's
global routes one such net went round through the south band and came out
100 ps slower than estimated. The root buffer alone stands at the clock pin.
The tree is not drawn as fixed trunks with a branch down each channel: its
trunk buffers stand wherever the registers below them lie in their band. A clock gate drives one cluster of its registers in the
place of a leaf buffer, and the flow clones it, on the same enables, for each
further cluster of its group. Gated and ungated registers are then the same
number of stages from the port, and each gate stands beside its registers.
Every gate and clone is sized to ICGx4, whose delay is close to a leaf
buffer's.

Once the tree and the SRAM branches stand legally, each branch whose
registers arrive early at the slow corner is padded with BUFx2 delay buffers
ahead of its driver, as high in the tree as the registers below allow. The
shortfall of whole buffers at one level is carried to the level below, so
every register ends within about one pad (24 ps) of the latest. Padding only
adds delay, so the slowest branch sets the insertion delay.

That balance rests on an estimate of the clock wires, and the long trunk nets
come out slower on their routes than estimated, each by its own amount: on
the global routes of the first balanced tree the clk registers spread over
about 100 ps again. So the clock nets above the leaves route on M6 and M7,
the least resistive and least crowded routing layers, and the global-route
stage balances the registers once more on the clock nets' global routes, with
the same padding in rounds: each round times the tree on its routes, pads
every early branch, legalizes the pads and routes the changed nets, and the
next round measures the result. No register is padded beyond the first
round's earliest arrival plus 120 ps: a branch later than that needs its
route mended, and padding the whole tree up to it would only add insertion
delay. The leaf nets route on the signal layers.

SRAM clock pins are taken off the tree while it is built and then hang on an
early branch, chosen before the registers are padded. Each SRAM gets a buffer
at its clock pin, fed from the nearest net of the ungated tree whose arrival
leaves the SRAM at least 40 ps ahead of the registers that drive its inputs
at the fast corner. That margin with the registers' clock-to-output covers
the SRAMs' 50 ps hold without a buffer on each SRAM input. The branch reaches
its SRAM through BUFx12 repeaters at most 60 um apart, the first of them at
the branch's own driver, so that the wire to the SRAM loads no register's
branch. Their delay counts in the choice. An SRAM that no branch reaches in
time takes the earliest it can reach, and hold repair makes up the rest. An
SRAM that comes out more than 30 ps earlier than needed gets delay buffers
ahead of its branch buffer, because its read data would otherwise reach the
capturing registers too early. Each balance of the registers then moves
them later by its own amount for each branch, so after the balance in the
tree stage, and again after the balance on global routes, the SRAMs are
brought into one window: each SRAM that keeps its 40 ps lead may come later
at the slow corner by its slack at the fast corner scaled by a pad's delay
at the two corners, and those SRAMs are padded up to the least such
allowance. The skew between SRAM clock pins is held to 60 ps at SS. Port
registers on all four edges are timed from the mean clock arrival, and the
skew between them is read at sign-off.

The routed design is timed once more on its extracted wires. Where its
latest register then arrives later than 390 ps at SS, 10 ps inside the
insertion limit, every buffer of the trunk (the root, the trunk buffers and
the repeaters on their nets, above the branch buffers) becomes the SLVT cell
of its size. Those cells share the LVT cells' pins and footprint, so no wire
moves, and they take about a third off each trunk stage. The routed trunk
comes out about 25 ps later than its estimate across the whole tree, not on a
few branches, so no branch can be sped up or padded alone. A trunk buffer
whose clock input still sees more than 60 ps of slew at SS becomes an SLVT
BUFx12, whose input takes less charge, and its nets are routed again.

The grid uses M1 and M2 rails, M5 and M6 straps over the core and across the
SRAMs' M4 supply pins, and M7 to M9 straps. The M8 and M9 straps are the block's
share of the top-level grid and carry its supply pins on M9. Static drop is
held to 2% of the supply on each rail, with 1.5 mW for each 256x64 SRAM and
0.4 mW for each 64x28 SRAM added to the simulated power.

Full scan uses 16 chains, 15 on ``clk`` and 1 on ``ring_clk``, stitched by
placement. No chain mixes clocks or ends on a synchronizer's first stage. The
clock-domain chains are horizontal bands of 1,303 flops at most. Once the tree
is built, each chain is reordered so that flops on one leaf net of the tree
follow each other, keeping its ends and its last flop. The scan flops' hold
check at their scan input holds in function too, because the library gives it
no condition on ``SE``, so shift paths between flops on different leaf nets
need hold buffers, and the reorder keeps those few. The trimmed revision is
not stitched by its own placement. It connects each chain's flops in exactly
the order of the base revision's clock-tree database and skips the reorder, so
its chains are those of the frozen netlist and differ only in buffers.
Cells are LVT, with SLVT only where timing needs it and at most 32% of cells.

Clock gates
~~~~~~~~~~~

A group of registers that load under one enable is clocked through a clock
gate, an instance of the wrapper ``pto_clock_gate`` placed beside its group.
Synthesis inserts no gates of its own. The gate holds ``enable | test_enable``
in a latch that is transparent while the clock is low, and ANDs the latch
output with the clock, so the gated clock only ever carries whole high phases.
The test enable of every gate is ``scan_en``, so every flop takes each shift
clock in scan mode. The wrapper is one ``ICGx2_ASAP7_75t_L`` cell (pins
``CLK``, ``ENA``, ``SE`` and ``GCLK``) in synthesis and in simulation alike,
where the cell's own model gives the latch and the AND. The clock tree stage
sizes every gate to ICGx4 and clones it for each cluster of 20 registers of
its group, as the clock tree description above gives, so the layout holds
more gate cells than the RTL has instances. A clone shares its gate's enable
and test enable, which is a change of buffering only.

The enable of a gate is true in every cycle in which any register of its group
changes, a synchronous reset included, so every gated register takes exactly
the values that it would take on the free-running clock. Where the registers
of a group have enables of their own, the gate takes their OR and each
register keeps its own enable in the logic.

Most gated groups hold data alone and have no reset. The valid bits, counts,
pointers and state machines that say whether their contents mean anything stay
on the free-running clock with the domain's synchronous reset, so no gated
register is read before a write has opened its gate. Where a gated
group does reset, the reset is part of its enable. Two groups are instead
emptied by the clear pass that follows a core reset. The clear pass writes
zero to every level-1 head and to the due-list head through each head's own
gate. The pending set's ``ring_used`` flag resets high, which opens the
pending-set words' gates once the first reset edge has passed. The word that
leaves place 0 is then emptied in every later cycle of the reset and in the
first 32 cycles of the clear pass, so every word is zero before ``ring_used``
can fall.

Each of the lane's two staged groups serves two stages. The registers loaded
on ``valid1`` are read in L2 and L3, and those loaded on ``valid3`` in L4 and
L5. The lane starts no event while L1 is busy, so two events are always at
least two cycles apart and neither group is loaded while the event before is
still reading it. No event starts while a command's response waits, so the L4
and L5 group also holds the state that the command found until the response
has gone.

An enable must settle before the rising edge reaches its gate, and the gate
is the last stage above its group in the tree, so an enable path has a little
less of the cycle than a path into the group's flops. This matters most for the enables that
start at an input port (``cmd_valid`` for the command capture and
``exp_ready`` for the expiry slots) and for the bank queues' write enables,
which the dispatch decides in the same cycle.

A group is gated when it holds at least 16 flops and its enable is off in most
cycles. The wheel's bucket heads are the one exception at 13 flops each, since
each is written only when its own bucket changes and together they hold 845
flops.

.. list-table:: Clock gates at 8 banks
   :header-rows: 1

   * - group
     - gates
     - flops per gate
     - enable
     - reset
   * - bank queue head
     - 8 (one per bank)
     - 62
     - refill from the ring, or a write while the head is free (empty, or
       popped in the same cycle) and the ring is empty
     - none
   * - bank queue ring entry
     - 56 (seven per bank)
     - 62
     - a write to the entry
     - none
   * - lane registers read in L2 and L3 (RTT word and event)
     - 8
     - 172
     - ``valid1``
     - none
   * - lane registers read in L4 and L5
     - 8
     - 290
     - ``valid3``
     - none
   * - bank port read word
     - 8
     - 64
     - a read return for the lane or the wheel
     - none
   * - bank port close entry
     - 8
     - 73
     - a close from the wheel
     - none
   * - bank port link fields
     - 8
     - 52
     - the read return of a link update
     - none
   * - bank port queue entry
     - 32 (four per bank)
     - 22
     - a write to the entry
     - none
   * - wheel read hold, one per bank
     - 8
     - 64
     - a read return from that bank
     - none
   * - wheel request register, one per bank
     - 8
     - 24
     - a read or link update sent to that bank
     - none
   * - wheel commit registers (head writes, posted updates, close and expiry)
     - 1
     - 204
     - a commit
     - none
   * - wheel bucket head, level 1 and due list
     - 65
     - 13
     - a write to the head, the clear pass included
     - written zero by the clear pass
   * - pending-set word
     - 32
     - 64
     - the ring is in use, or a bit is set in this cycle
     - emptied by the clear pass
   * - pending-set work word
     - 1
     - 69
     - reset, a word taken from the ring, or a bit taken
     - synchronous, in the enable
   * - intake skid buffer, one per ACK port
     - 2
     - 128
     - a move from the port register, or a pop
     - none
   * - command capture
     - 1
     - 117
     - a command accepted
     - none
   * - command answer
     - 1
     - 106
     - a lane's answer, or the answer for a bank that is not built
     - none
   * - expiry collector slots
     - 1
     - 54
     - a record arrives or leaves
     - none
   * - counter holding register, core side
     - 1
     - 192
     - a new snapshot, taken only once the previous one has been acknowledged
       and while the core is open
     - none
   * - configuration registers, ring side
     - 1
     - 35
     - ring reset, or a write of either register
     - synchronous, in the enable
   * - configuration holding register, ring side
     - 1
     - 35
     - a new configuration sent, only once the previous one has been
       acknowledged
     - none

That gives 259 gates over 14,545 of the 19,988 flops in the RTL, 257 gates on
``clk`` and the last two on ``ring_clk``. The pending-set words circulate one
place in every cycle, and the ring is known to be all zero while it is not in
use (``ring_used`` low) and no bit is being set. Holding the words then gives
the same state as shifting them, so their gates close whenever the set is
idle.

Some registers are left on the free-running clock. Those that load in every
cycle have no enable to gate: the lane's registers read in L1, L3 or L5 alone,
the configuration copies beside each lane, the time base, the counters and the
ring's input and output registers. Groups whose enable is on in nearly every
cycle would gain nothing from a gate: the wheel's sweep pipeline, the intake
port registers and the bank port's link address. The expiry buffer entries,
the lock entries and the list operation slots hold 15 flops or fewer under any
one enable. The receivers of the two clock crossings, the configuration
registers on the core side and the counter shadows on the ring side, stay on
the free-running clock. Their synchronized toggle then qualifies the data from
the other domain as an enable at the receiving flops themselves, which every
crossing check reads, instead of through a gate's latch. Synchronizers, reset
synchronizers and the SRAM clock pins are never gated.

Budgets
-------

**Throughput.** An event costs one read and one write on each of its bank's
SRAMs, so a lane takes at most one event every second cycle. At 8 banks and two
events a cycle spread evenly, each SRAM is half busy, and the 8-entry bank
queues absorb the bursts. The testbench's ``workload`` run measures the
accepted rate (``FIGURE ack_per_cycle``), which must be at least 1.99. It
reads "connections spread evenly" as the banks taken in strict rotation: both
ports offer an event every cycle, port 0 takes the banks in turn and port 1
runs half a rotation ahead, and each event picks an entry of its bank
uniformly at random. About one event in eight files a request at the wheel,
mostly a deadline that moves a tick earlier. The plusargs ``+pick=uniform``
and ``+requests=N`` (one request in N events) give other workloads, measured
in run workload-1 (seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - events pick
     - requests
     - 8 banks
     - 4 banks
   * - banks in strict rotation (the sign-off workload)
     - about one in eight
     - 2.000
     - 1.274 to 1.287
   * - uniformly random built connections
     - one in 32
     - 1.992 to 1.993
     - 1.313 to 1.329
   * - uniformly random built connections
     - one in eight
     - 1.980 to 1.985
     - 1.151 to 1.171

With connections picked at random, a bank's queue now and then receives more
than its lane can take, so the rate at one request in eight falls below 1.99.

At four banks each lane must start an event nearly every second cycle, and
the deadline SRAM's single port becomes the limit. Each port then spends 64%
of its cycles on the lane's reads and writes, 29% on the wheel and 7% idle
(run function-5),
and each list operation costs about seven port cycles: its read and write and
two or three link updates, each a read-modify-write. A port without idle
cycles would still give only 1.37, so four banks fall short of the 1.5 that
the plan expected, even at the plan's one request in 32. ``make bench4`` runs
the sign-off workload on a four-bank build, and the queue model gives 1.26.

**Latency.** Without contention an accepted event's new deadline reaches the
sweep within 12 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - port register takes the event
   * - 1
     - event written into its bank queue
   * - 2
     - SRAM reads issued
   * - 3
     - read data registered
   * - 4 to 6
     - RTT update, timeout, deadline
   * - 7
     - due check, SRAM writes, file request or expiry record
   * - 8 to 9
     - request in its slot at the wheel, or record at ``exp_*``

From cycle 8 any wheel read of the entry sees the new deadline, and an
already-due deadline is at ``exp_valid`` by cycle 10.

**Lateness.** A deadline is reported at or after its tick. Without crowding it
is reported within the next tick. A sweep step costs one read round trip
through a bank port, six cycles when the port is otherwise idle. Restarts of
the chain and the file request that each reported entry's re-arm sends raise
the average to eight cycles a step with no ACK traffic, and a bank port that
also serves its lane under full ACK load raises it to about nine (measured
over a slot of 2,048 entries and over the crowded slot of the testbench). The
budget is ten cycles a step, and 64 cycles for the first read and for the
last record's way to ``exp_*``.

.. list-table:: Sweep of a slot that holds every connection
   :header-rows: 1

   * - quantity
     - cycles
     - derivation
   * - sweep, budget
     - 20,544
     - 2,048 steps of 10 cycles, plus 64
   * - one tick
     - 12,800
     - 16 us at 800 MHz
   * - end of the next tick
     - 25,600
     - two ticks from the start of the slot's own

A crowded slot therefore takes longer than its own tick but is swept before
the next one ends, so every deadline of a slot that holds every connection is
reported before the end of the tick after its own, and the next slot starts
late by at most 7,744 cycles. The ``crowd`` run of the testbench holds the
sweep of its crowded slot to the budget under full ACK load, counting the
entries that the slot holds when its tick begins.

**Cells.** At 8 banks the synthesized netlist of the frozen RTL (8f0a1fe)
holds 103,669 cells (run make-4), 19,923 of them flops that placement swaps
for scan flops, all on the 16 chains (scan shift check own-5).
The routed base revision holds 108,720 cells, fill and taps aside (layout
make-4, counted by the layout figures of run signoff-13), and the routed
trimmed revision 110,839 (layout trim-make-4, run trim-signoff-5). No bank
count from 4 to 8 comes near the 50,000 cells of the requirements (run synth-banks), so the
sign-off limits plan 100,000 cells and accept up to 1.5 times that.

Project checks at sign-off
--------------------------

The sign-off tool judges function, equivalence, crossings, timing, layout,
power and the decks. Three checks of the project's own cover the rest, and
``make signoff`` fails when one of them misses:

.. list-table::
   :header-rows: 1

   * - check
     - what passes
   * - scan shift (``make scan-shift``)
     - a pattern shifted through every chain of the final netlist, in shift
       mode with zero-delay cells, comes out of each ``scan_out`` after the
       chain's length, with the inversion of each ``QN`` stage counted, and
       the trace finds every scan flop on exactly one chain of one clock
   * - four-state reset (``make reset-xsim``)
     - in Icarus, from all flops unknown, both resets at their minimum
       lengths, no ``*_valid`` or ``*_ready`` output is unknown after the
       core's ports open; ``cmd_rsp_status`` and the other response data
       are read only with their valid and are not judged
   * - layout figures (``make layout-figures``)
     - utilization of the frozen scan-inserted netlist and the macros over
       the core within 2 points of 50%; SLVT at most 32% of the layout's
       cells; at the slow and typical corners, register insertion delay at
       most 400 ps and skew between registers at most 60 ps on each clock,
       skew between SRAM clock pins at most 60 ps, and clock-pin slew at most
       60 ps at the typical corner

The insertion and skew limits are the project's own. They follow from the
port budgets, which count from the mean arrival, and from hold at the fast
corner, and they are the figures that the clock tree is built to.
