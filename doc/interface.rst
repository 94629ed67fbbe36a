Ganymede-PTO interface
======================

This is what you see at the boundary of ``ganymede_pto``: its ports, the
formats of its transfers, its registers, and the outcome wherever two
requests meet on one connection or resource. Every valid/ready interface
transfers on a rising edge of its clock where both are high. Every input and
output is registered at the block edge. A source may withdraw or change a
transfer before it is accepted. ``exp_*`` and ``cmd_rsp_*`` hold still until
taken or until a core reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ack0_valid``, ``ack0_ready``, ``ack0_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - ACK events of receive pipeline 0
   * - ``ack1_valid``, ``ack1_ready``, ``ack1_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - ACK events of receive pipeline 1
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command handshake
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - 0 load, 1 unload, 2 close, 3 read
   * - ``cmd_conn``
     - in
     - 11
     - ``clk``
     - connection
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - context for a load
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - response handshake
   * - ``cmd_rsp_status``
     - out
     - 2
     - ``clk``
     - 0 done, 1 connection was not loaded, 2 bank not built
   * - ``cmd_rsp_conn``, ``cmd_rsp_data``
     - out
     - 11, 128
     - ``clk``
     - connection and context
   * - ``exp_valid``, ``exp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - expiry handshake
   * - ``exp_conn``
     - out
     - 11
     - ``clk``
     - connection
   * - ``exp_kind``
     - out
     - 1
     - ``clk``
     - 0 loss deadline, 1 probe deadline
   * - ``exp_space``
     - out
     - 2
     - ``clk``
     - packet-number space of the timing packet
   * - ``exp_count``
     - out
     - 4
     - ``clk``
     - backoff count after the report (probe), or at the report (loss)
   * - ``time_us``
     - in
     - 32
     - ``clk``
     - microsecond count of the timekeeper, wrapping
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - frames from the previous ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - frames to the next ring node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in function
     - scan shift enable, which also opens every clock gate; test mode
       (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - per chain
     - scan chains 0 to 14 on ``clk``, 15 on ``ring_clk``

``time_us`` must count microseconds at real rate and never step backwards.
The lateness bounds of the specification (Budgets) hold at that rate. After a
faster advance the sweep catches up at about two cycles a tick while the
wheel is empty. A due deadline stays due until the sweep meets it only while
the sweep lags ``time_us`` by less than 2^20 ticks (16.8 s), which a count at
real rate guarantees. ``scan_en`` and ``test_mode`` must be low in function.

ACK event
---------

.. list-table:: ``ack0_data`` and ``ack1_data``
   :header-rows: 1

   * - bits
     - field
     - unit and range
   * - 10:0
     - connection
     - 0 to 2,047
   * - 12:11
     - space of the timing packet
     - 0 Initial, 1 Handshake, 2 application data
   * - 13
     - sample: this ACK gave a new RTT sample
     -
   * - 14
     - in flight: ack-eliciting data is in flight in some space
     -
   * - 15
     - loss pending: some packet waits to be declared lost
     -
   * - 16
     - handshake confirmed
     -
   * - 35:17
     - latest RTT of the connection
     - us, 0 to 524,287
   * - 49:36
     - ACK delay of this ACK, already scaled by the peer's exponent
     - us, 0 to 16,383
   * - 63:50
     - age of the timing packet at the ACK
     - 16 us ticks, 0 to 16,383

The timing packet is the oldest loss candidate when one is pending, else the
ack-eliciting packet in flight whose space gives the earliest probe deadline.
The latest RTT field carries the connection's latest sample even when this
ACK gave none, since the loss delay needs it.

An event for a connection that is not loaded, or whose bank is not built, is
accepted, dropped and counted.

Command and context
-------------------

.. list-table:: Context (``cmd_data`` for a load, ``cmd_rsp_data`` for an unload or read)
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 18:0
     - ``min_rtt``
     - us
   * - 37:19
     - smoothed RTT
     - us
   * - 56:38
     - RTT variance
     - us
   * - 60:57
     - backoff count
     -
   * - 61
     - sampled: the RTT fields hold a sample
     -
   * - 63:62
     - zero
     -
   * - 85:64
     - deadline
     - 16 us tick
   * - 87:86
     - kind: 0 none, 1 loss, 2 probe
     -
   * - 89:88
     - space
     -
   * - 103:90
     - peer's ``max_ack_delay``
     - ms
   * - 127:104
     - zero
     -

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd_op``
     - command
     - effect
     - response data
   * - 0
     - load
     - state set from the context and marked loaded; the deadline is armed
       as given, except a tick 2^20 ticks or more past (see below)
     - zero
   * - 1
     - unload
     - state returned, connection marked idle and disarmed
     - context
   * - 2
     - close
     - connection marked idle and disarmed
     - zero; the idle context for an idle connection
   * - 3
     - read
     - none
     - context

A load over a loaded connection replaces its state. An unload, close or
read of an idle connection answers status 1 with its (idle) context. A
command for a bank that is not built answers status 2 and zero data, with
``cmd_rsp_valid`` rising at the second edge after the accepting one. With
eight banks every bank is built. One command is in flight at a time:
``cmd_ready`` stays low from the accepting edge until the response has been
taken.

A load is judged against ``now_tick`` (bits 25 to 4 of ``time_us`` as
sampled two ``clk`` edges before the accepting edge) at its accepting edge. A load whose deadline is
then due is reported when the next tick begins, or when the tick after it
begins if the load is accepted less than 12 cycles before the next tick.
A load whose deadline tick ``d`` is then 2^20 ticks or more past, with
``(now_tick - d) mod 2^22`` from 2^20 to 2^21 - 1, stores that ``now_tick``
as its deadline tick instead, whatever its kind. Such a load is still due
when the sweep meets it, and a read before its report returns the stored
tick. A load less than 2^20 ticks past keeps its tick.

Expiry records
--------------

One record is offered on ``exp_*`` per report and held until taken. A loss
record has ``exp_count`` equal to the backoff count (unchanged by the
report). A probe record has the incremented count, so the first probe of a
series shows 1.

Register ring
-------------

.. list-table:: Ring frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - operation: 0 empty, 1 read, 2 write, 3 reply
   * - 45:40
     - node address (this block is node 1)
   * - 39:32
     - register address
   * - 31:0
     - data

Every frame passes the node in exactly two ``ring_clk`` cycles. A read or write
addressed to node 1 leaves as a reply carrying the register's value after the
frame. A reply keeps the frame's node and register address, with operation 3.
A write is applied first, so its reply shows the written value masked
to the register's width. A read-only or unknown register ignores a write and
replies with its read value, zero for an unknown one. Every other frame, and a frame with ``ring_in_valid`` low, leaves
unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5054_4F01
     - block identifier and revision
   * - 0x01
     - ``GRANULARITY``
     - RW, bits 15:0
     - 1,000
     - timer granularity, us
   * - 0x02
     - ``INITIAL_RTT``
     - RW, bits 18:0
     - 333,000
     - RTT before the first sample, us
   * - 0x03
     - ``BANKS``
     - RO
     - NUM_BANKS
     - number of banks built
   * - 0x10
     - ``ACKS``
     - RO
     - 0
     - ACK events accepted on both ports
   * - 0x11
     - ``ACKS_DROPPED``
     - RO
     - 0
     - ACK events for idle connections or absent banks
   * - 0x12
     - ``LOSS_REPORTS``
     - RO
     - 0
     - loss records taken at ``exp_*``
   * - 0x13
     - ``PROBE_REPORTS``
     - RO
     - 0
     - probe records taken at ``exp_*``
   * - 0x14
     - ``COMMANDS``
     - RO
     - 0
     - responses taken
   * - 0x15
     - ``PENDING_SETS``
     - RO
     - 0
     - file requests that found their lane's request slot full and set a
       bit of the pending set

Counters are 32 bits and wrap. ``PENDING_SETS`` counts every such request,
including several from different banks in one cycle. ``ACKS_DROPPED`` counts
an event for a bank that is not built when the dispatch drops it, and an
event for an idle connection when its lane reaches it. A ring read shows a
counter as it was at most 16 ``ring_clk`` cycles earlier. After a core reset
the shadows keep the last counts copied before the reset until the clear
pass has ended, then show the restarted counts within 16 ``ring_clk`` cycles. After a
ring reset the shadows read zero until the next copy arrives, within 16
``ring_clk`` cycles. A new granularity or initial RTT reaches the lanes within
16 ``ring_clk`` cycles of the reply and applies to events that enter a lane
after that.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ACK ports on one connection in one cycle
     - port 0's event takes effect first, then port 1's
   * - both ACK ports on one connection in different cycles
     - acceptance order
   * - ACK event and command on one connection
     - an ACK accepted before the command takes effect before it; an ACK
       accepted after the response takes effect after it; between the two
       the order is free
   * - ACK event against a wheel report of the same connection
     - whichever reaches the lane first; a report that the ACK has made stale
       (disarmed, or moved to a tick not yet due) is dropped
   * - unload or close against a pending expiry record
     - the response comes after every record of its lane issued before it
       has been taken, so no record for the connection follows the response
   * - load after unload or close of one connection
     - the new state; no record of the old state follows the load's response
   * - a transfer in the first cycle after a reset ends
     - ports open only after the clear pass (256 ``clk`` cycles after
       ``rst_n`` is released); the ring passes frames from the first
       ``ring_clk`` edge after its synchronized release
   * - a command while another is in flight
     - waits (``cmd_ready`` low)
   * - two deadlines due in the same tick
     - reported in the order the sweep meets them, which is free
   * - deadlines of different ticks while the sweep is behind ``now_tick``
     - order free: a due entry is reported wherever the sweep meets it,
       including an entry rewritten in place in an earlier slot and one
       met while a coarser slot is cascaded
   * - an ACK event and the sweep of its new deadline's tick
     - an ACK accepted at least 12 cycles before ``time_us`` enters the tick
       of its new deadline is reported by that tick's sweep
   * - an ACK event right after a file request of the same connection
     - waits for the wheel's list operation on that entry (about 15 cycles),
       so its deadline reaches the sweep up to about 21 cycles after
       acceptance; the 12-cycle bound holds without such contention

Deviations from RFC 9002
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - behaviour here
   * - latest RTT
     - saturates at 524,287 us (set by the sender)
   * - ACK delay
     - saturates at 16,383 us (set by the sender)
   * - age of the timing packet
     - saturates at 16,383 ticks (262 ms); a saturated age makes the deadline
       late, never early
   * - RTT fields
     - 19 bits of us; the arithmetic truncates at each shift
   * - probe delay
     - capped at 32 s
   * - deadlines
     - rounded up to 16 us ticks
   * - backoff count
     - saturates at 15
   * - backoff reset
     - every ACK event resets the count, including a client's before address
       validation (RFC 9002 section 6.2.1 keeps it there)
   * - loss timeout
     - re-arms a probe deadline one probe timeout after the report
   * - anti-deadlock probe
     - no deadline is armed with nothing in flight; the sender must mark
       in flight when it needs one
   * - ``max_ack_delay``
     - 14 bits of ms, as the transport parameter allows
