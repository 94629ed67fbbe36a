Ganymede-PTO unit interfaces
============================

These are the signals between the units of the specification
(Ganymede-PTO specification, Microarchitecture). Every unit is a Verilog
module in ``rtl/`` of the same name, one module per file. Buses of per-bank
signals are flattened, bank ``k`` at ``[k*W +: W]``. All core units run on
``clk`` and take ``rst``, the active-high synchronous reset from the core's
reset synchronizer. A unit with clock gates also takes ``scan_en``, the test
enable of its gates. Cross-block buses (dispatch to the banks, lanes and bank
ports to the wheel) are registered at both ends, so each such signal below is
a register output and arrives one cycle after it leaves.

Common values
-------------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - meaning
   * - ``entry``
     - 8
     - ``conn[10:3]``, the address in the bank's SRAMs
   * - bank queue word ``q_data``
     - 62
     - [61] command marker; [60:53] entry; [52:0] ACK bits 63:11 (space,
       flags, latest RTT, ACK delay, age). For a marker, [1:0] is the command
       op and the rest is zero.
   * - expiry record ``xr_data``
     - 15
     - [14:7] entry, [6] kind (0 loss, 1 probe), [5:4] space, [3:0] count
   * - context ``ctx``
     - 104
     - bits 103:0 of the context of the interface description
   * - link
     - 12
     - as the deadline word's links

``pto_timebase``
----------------

Inputs ``time_us[31:0]``. Outputs ``now_us[31:0]`` and ``now_tick[21:0]``
(``now_us[25:4]``), two register stages after the port: the port register and
one distribution register.

``pto_intake`` (two copies), ``pto_dispatch``, ``pto_bank_queue``
-----------------------------------------------------------------

The intake holds the ACK port's input register and a two-entry skid buffer,
and gives ``ackN_ready`` from a register. ``open`` (engine out of reset and
clear pass done) must be high for ready to rise. The dispatch sees the
three places of each intake (``ent_valid[2:0]``, both skid entries and the
port register), keeps acceptance order between the ports, and drops events
for banks that are not built (pulse ``cnt_ack_nobank``). It inserts the
command marker into a free place of its bank queue once no intake entry of
the marker's connection that was already there when the marker arrived
remains. For this it keeps one count
per intake of the entries ahead of a marker (``ahead0``, ``ahead1``). While
no marker waits, each count follows the entries present, the valid places
less this cycle's pop. While a marker waits, the count only falls as those
entries pop. An ACK event accepted after the marker arrived is therefore
never taken as older than the command. Each bank queue takes up to two
writes a cycle (lower index first) and gives one read:

.. list-table:: bank queue to lane
   :header-rows: 1

   * - signal
     - dir (lane)
     - meaning
   * - ``q_valid``, ``q_data[61:0]``
     - in
     - head of the queue
   * - ``q_pop``
     - out
     - the lane takes the head this cycle

The dispatch pulses ``cnt_ack_accept`` (0 to 2 a cycle, as ``[1:0]``) for
every accepted event.

``pto_lane``
------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``cfg_gran_us[15:0]``, ``cfg_init_rtt_us[18:0]``
     - in
     - configuration, core domain
   * - ``now_us[31:0]``, ``now_tick[21:0]``
     - in
     - time base
   * - ``q_valid``, ``q_data``, ``q_pop``
     - in, in, out
     - bank queue
   * - ``wx_valid``, ``wx_entry[7:0]``, ``wx_ready``
     - in, in, out
     - expiry event from the wheel; ``wx_ready`` is a register (a one-entry
       buffer is free), and the wheel sends only when it is high
   * - ``dl_rd_req``, ``dl_rd_entry[7:0]``, ``dl_rd_grant``
     - out, out, in
     - ask the bank port to read and lock an entry; the grant comes in the
       same cycle, and that cycle is stage L0
   * - ``dl_rd_data[63:0]``
     - in
     - the word, from the bank port's register, valid in stage L2
   * - ``dl_wr_valid``, ``dl_wr_entry[7:0]``, ``dl_wr_data[63:0]``
     - out
     - stage L5 write, always taken; unlocks the entry
   * - ``fr_valid``, ``fr_entry[7:0]``
     - out
     - file request (register), never refused
   * - ``xr_valid``, ``xr_data[14:0]``, ``xr_ready``
     - out, out, in
     - head of the lane's expiry buffer to the collector
   * - ``xr_taken``
     - in
     - pulse: one of this lane's records left ``exp_*``
   * - ``cmd_ctx[103:0]``
     - in
     - data of the command in flight, held by the command unit
   * - ``rsp_valid``, ``rsp_status[1:0]``, ``rsp_ctx[103:0]``
     - out
     - one-cycle response to a command marker, once its records have drained
   * - ``cnt_ack_idle``
     - out
     - pulse: an ACK found its connection idle and was dropped
   * - ``clear_done``
     - out
     - the RTT SRAM has been cleared since reset

The lane owns its RTT SRAM (``pto_sram_256x64``).

``pto_bank_port``
-----------------

Lane side as above. Wheel side:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``wq_valid``, ``wq_op[1:0]``, ``wq_entry[7:0]``, ``wq_link[11:0]``, ``wq_tag[1:0]``
     - in
     - in-order queue: op 0 read and lock, 1 set next, 2 set prev
   * - ``wq_credit``
     - out
     - pulse when an in-order request leaves the queue (the queue holds 4;
       the wheel starts with 4 credits a bank)
   * - ``wc_valid``, ``wc_abort``, ``wc_entry[7:0]``, ``wc_data[63:0]``
     - in
     - close channel: write the word and unlock, or unlock only; never
       refused (it holds one, since the wheel keeps at most one list
       operation in flight in each bank)
   * - ``wr_valid``, ``wr_tag[1:0]``, ``wr_data[63:0]``
     - out
     - read data for a wheel read
   * - ``clear_done``
     - out
     - the deadline SRAM has been cleared since reset

``pto_wheel``
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``now_tick[21:0]``
     - in
     - time base
   * - ``fr_valid[NB-1:0]``, ``fr_entry[NB*8-1:0]``
     - in
     - file requests from the lanes
   * - ``wq_*``, ``wq_credit``, ``wc_*``, ``wr_*``
     - out, in, out, in
     - to and from each bank port, flattened per bank
   * - ``wx_valid[NB-1:0]``, ``wx_entry[NB*8-1:0]``, ``wx_ready[NB-1:0]``
     - out, out, in
     - expiry events to the lanes
   * - ``cnt_pending_set[NB-1:0]``
     - out
     - pulse per bank: the bank's request went to the pending set
   * - ``clear_done``
     - out
     - both head SRAMs and the flop heads are clear

``pto_expiry_collector``
------------------------

Inputs ``xr_valid[NB-1:0]`` and ``xr_data[NB*15-1:0]``, output
``xr_ready[NB-1:0]`` and ``xr_taken[NB-1:0]``; the ``exp_*`` port register;
pulses ``cnt_loss`` and ``cnt_probe`` when a record is taken.

``pto_cmd_unit``
----------------

The ``cmd_*`` and ``cmd_rsp_*`` port registers and ``open``. To the dispatch
``cm_valid``, ``cm_conn[10:0]``, ``cm_op[1:0]`` and back ``cm_taken``. To the
lanes ``cmd_ctx[103:0]``; from them ``rsp_valid[NB-1:0]``,
``rsp_status[NB*2-1:0]`` and ``rsp_ctx[NB*104-1:0]``. Pulse ``cnt_cmd`` when a
response is taken.

``pto_counters``, ``pto_ring_node``
-----------------------------------

The counters add the pulses above into the six 32-bit counters of the
interface description and offer them as one 192-bit snapshot. The ring node
owns the ring port registers, the configuration registers and the
counter shadows, and both handshakes, and gives ``cfg_gran_us`` and
``cfg_init_rtt_us`` in the core domain.
