Ganymede-PTO integration notes
==============================

``ganymede_pto`` is one flat ASAP7 block, clocked at 800 MHz, that keeps the
loss and probe timers of 2,048 connections. It is delivered in two revisions
built from one synthesized, scan-inserted netlist. The base revision sits
between the receive pipelines to the north and the retransmit scheduler to
the south. The trimmed revision gives up a strip along the whole south edge
to the retransmit scheduler of the next stepping and keeps everything else
where the base has it, measured from the north-west corner. Both revisions
have the same cell name, ports and constraints, so you choose one revision
for each stepping and place it by its north-west corner. What the block does
at its ports is given in the interface description (Ganymede-PTO interface).

Hand-off views
--------------

``make views`` builds the views of both revisions from their routed
databases, the base revision's in ``build/flow/views`` and the trimmed
revision's in ``build/trim/views``. ``make revision-views`` builds one
revision's, the base by default and the trimmed one with
``FLOW_REVISION=trim``. Every file is named after the cell, ``ganymede_pto``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - routed database
     - ``ganymede_pto.odb``
     - the final OpenROAD database with fill
   * - layout
     - ``ganymede_pto.gds``
     - the layout with the standard cells merged in; the two SRAM macros are
       empty cells, because the platform ships no layout of them
   * - abstract
     - ``ganymede_pto.lef``
     - pins and obstructions, with every layer that the block uses blocked
       over the whole block
   * - timing models
     - ``ganymede_pto_slow.lib``, ``ganymede_pto_fast.lib``
     - functional mode at the SS and FF corners
   * - netlist
     - ``ganymede_pto.v``
     - the final netlist without taps, fill and decaps
   * - parasitics
     - ``ganymede_pto_slow.spef``, ``ganymede_pto_fast.spef``
     - extracted from the routed layout, with the same RC in both
   * - constraints
     - ``ganymede_pto.sdc``, ``ganymede_pto_shift.sdc``
     - functional mode as applied to the layout, and scan shift mode as
       written
   * - pin placement
     - ``ganymede_pto_pins.csv``
     - every pin shape with its port, direction, edge, layer, centre, size
       and distance from the north edge

The scan shift constraints source the sign-off tool's SDC procedures, which
find the reference registers of the port budgets, so you need that tool's
``sdc.tcl`` beside them or your own reference to the mean clock arrival.

The functional constraints hold one multicycle path inside the block: two
periods from the command unit's connection register to its answer
registers and their clock gate's enable, with hold on the launch edge
(specification, Expiry collector and commands). The formal check
(``make formal``) proves that the answer never loads on the edge after the
connection register changes, at eight and at four banks, and refutes this on
two bad copies of the unit. Keep the path if you time the block flat in your
own netlist. The timing models already hold it.

Pins
----

Every signal pin is one rectangle, one track wide and 0.24 um deep from the
die edge. North and south pins are on M5 and east and west pins on M4. The
pins of an interface are spread evenly over their span, in the order given,
with the bits of a bus in ascending order. Bit 0 is at the west end on the
north and south edges and at the north end on the east and west edges.

Positions below are measured from the north-west corner of the die, which
both revisions share. They are those of the outline at RTL freeze, with a die
500.364 um wide. The north and south spans scale with the die width, so take
the delivered positions from the pin table of the revision that you place.

.. list-table:: North edge, x from the west edge
   :header-rows: 1

   * - ports
     - pins
     - span (um)
   * - ``ack0_valid``, ``ack0_ready``, ``ack0_data[63:0]``
     - 66
     - 25.020 to 240.204
   * - ``clk``, ``rst_n``
     - 2
     - 249.228, 251.196
   * - ``ack1_valid``, ``ack1_ready``, ``ack1_data[63:0]``
     - 66
     - 260.220 to 475.356

.. list-table:: South edge, x from the west edge
   :header-rows: 1

   * - ports
     - pins
     - span (um)
   * - ``exp_valid``, ``exp_ready``, ``exp_conn[10:0]``, ``exp_kind``,
       ``exp_space[1:0]``, ``exp_count[3:0]``
     - 20
     - 240.204 to 260.220

.. list-table:: East edge, y from the north edge
   :header-rows: 1

   * - ports
     - pins
     - span (um)
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_op[1:0]``, ``cmd_conn[10:0]``,
       ``cmd_data[127:0]``
     - 143
     - 0.960 to 24.528
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``, ``cmd_rsp_status[1:0]``,
       ``cmd_rsp_conn[10:0]``, ``cmd_rsp_data[127:0]``
     - 143
     - 24.672 to 48.192
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - 49
     - 48.384 to 56.304
   * - ``scan_out[15:0]``
     - 16
     - 56.496 to 58.992

.. list-table:: West edge, y from the north edge
   :header-rows: 1

   * - ports
     - pins
     - span (um)
   * - ``time_us[31:0]``
     - 32
     - 0.960 to 18.960
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - 49
     - 19.536 to 47.376
   * - ``ring_clk``, ``ring_rst_n``
     - 2
     - 47.952, 48.528
   * - ``scan_en``, ``test_mode``
     - 2
     - 49.104, 49.680
   * - ``scan_in[15:0]``
     - 16
     - 50.256 to 58.992

Each port is registered at the block edge. The ready outputs pass only the
reset gate described under Resets.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. The block bounds its
own crossings between them, so your top level needs no path between the two
clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function
     - scan shift
     - registers
   * - ``clk``
     - north edge, centre
     - 1.25 ns
     - 10 ns
     - the engine and all 18 SRAMs
   * - ``ring_clk``
     - west edge
     - 5.0 ns
     - 10 ns
     - the register ring node

The clock tree of each revision is built in its own layout, so its insertion
delays differ between the revisions. The timing models carry them in their
arcs. The mean arrival at the registers, from which every port budget is
counted, is given by the final sign-off run of each revision in its
``report.json`` (``build/signoff/full`` for the base, ``build/signoff/trim``
for the trimmed revision).

.. list-table::
   :header-rows: 1

   * - clock
     - figure in ``report.json``
     - SS, TT, FF
   * - ``clk``
     - ``clock_arrival_clk_func_SS_ns`` and likewise ``TT``, ``FF``
     - from the final run
   * - ``ring_clk``
     - ``clock_arrival_ring_clk_func_SS_ns`` and likewise ``TT``, ``FF``
     - from the final run

The skew between the port registers and their mean arrival is the figure
``port_skew_ns`` of the same report.

Port budgets
------------

An input's budget is the part of the period that your side takes before the
pin, and an output's is the part that your side takes after it, both counted
from the mean clock arrival at the block's registers. The block takes the
rest. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every
output with a 4 fF load. The minimum delay of each budget is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``ack0_*``, ``ack1_*``
     - ``clk``
     - 0.5
     - 0.5
   * - ``cmd_*``, ``cmd_rsp_*``
     - ``clk``
     - 0.625
     - 0.625
   * - ``exp_*``
     - ``clk``
     - 0.5
     - 0.5
   * - ``time_us``
     - ``clk``
     - 0.68
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5
     - 2.5
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in function
     - ``clk``
     - 0.625
     - 0.625
   * - ``scan_in[15]``, ``scan_out[15]`` in function
     - ``ring_clk``
     - 2.5
     - 2.5
   * - every data port in scan shift
     - both
     - 2.5
     - 2.5

Resets
------

Each reset passes a two-flop synchronizer in its own domain for both
assertion and release, so a domain enters and leaves reset two edges of its
own clock after the pin changes. The clock must run for the whole minimum
length below, because with the clock stopped the domain does not enter reset
at all. The raw reset reaches only that synchronizer, within one core period
of the pin. Every ready and valid output is gated by its domain's
synchronized reset, so no transfer completes once the domain is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what you see
   * - ``rst_n``
     - 4 ``clk`` cycles, clocks running
     - the core's ports close two ``clk`` edges after ``rst_n`` falls; after
       release the engine clears every SRAM word (256 cycles) before its
       ports accept
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clocks running
     - ``ring_out_valid`` falls and frames in flight are lost; the core keeps
       running

Scan
----

``scan_en`` and ``test_mode`` must be low in function. For scan shift, drive
both clock pins at 10 ns, hold ``scan_en`` and ``test_mode`` high and both
resets high. ``test_mode`` bypasses the reset synchronizers, so a low reset
during shift would clear flops in mid-shift. There are 16 chains from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 are on ``clk`` and chain 15
is on ``ring_clk``. Their lengths are printed by the scan shift check of the
final run (``make scan-shift``). Both revisions have the same chains, with the
same flops in the same order, so your scan patterns for the base revision
serve the trimmed revision as well.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide and
spanning the core's height. Each net repeats every 16 um, and a VDD strap lies
4 um east of each VSS strap, centre to centre. At RTL freeze the VSS straps
are centred 4.16 um plus a multiple of 16 um from the west edge and the VDD
straps 8.16 um plus a multiple of 16 um, 31 of each. Align your M9 grid to
that 16 um pitch and those positions. The M8 straps below them, at the same
pitch, belong to the block. Signals use M1 to M7 only.

The static drop in the block is held to 2% of the supply on each rail, with
1.5 mW for each 256x64 SRAM and 0.4 mW for each 64x28 SRAM added to the
simulated power. That 2% is the block's own share, since the drop of your
grid adds to it. The block's power and drop are the figures ``power_mw`` and
``ir_drop_pct`` of the final run's ``report.json``.

Timing models
-------------

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's libraries loaded, from the routed layout with extracted
parasitics and the functional constraints. The slow model uses the SS
libraries (0.63 V, 100 C) and the fast model the FF libraries (0.77 V, 0 C).
ASAP7 has one set of extraction rules, so both corners use the same RC. The
model's inputs are ideal, without the ``BUFx4_ASAP7_75t_L`` driver of the
block's own constraints, so your top level adds its real drivers. There is no
model of scan shift. You time shift at the top with the netlist, the
parasitics and the shift constraints.

The SRAM macros have only a typical Liberty view. The block's sign-off times
them at SS and FF from that view with a 10% derate either way. Every port is
registered at the block edge, so no arc of either model passes through an
SRAM, but the block's internal slack to and from the SRAMs, its hold margin
at the SRAM inputs and its power all rest on the typical view and are
estimates.

Trimmed revision
----------------

The trimmed revision removes a strip along the whole south edge. Its depth
is the smallest multiple of the M4 track pitch (0.048 um) that takes the
same netlist from 50% to at least 56% utilization. The floorplan stage
derives it from the netlist and prints it in its log. At the second RTL
freeze it is 11.904 um (248 pitches), which makes the die 500.364 x 100.956
um against 500.364 x 112.860 um for the base.

.. list-table::
   :header-rows: 1

   * - item
     - trimmed revision against the base
   * - north margin, rows, routing tracks
     - same place from the north edge
   * - macro row
     - centred in the trimmed core, 6.48 um nearer the north edge than in
       the base
   * - north, east and west pins
     - same layer and same place from the north-west corner
   * - south pins
     - same layer, x, order and spacing, on the new south edge
   * - M9 supply straps
     - same x and width, shorter by the strip
   * - core
     - cut to whole rows; the south margin takes the remainder of a row
       (2.406 um at the second RTL freeze, against 2.160 um in the base)
   * - placement, clock tree, routing
     - done again for the trimmed outline, with buffering and sizing as the
       only changes to the logic

``make compare-pins`` reads the final databases of both revisions and writes
``build/pins/compare_pins.csv``, one row for each pin and supply strap with
its edge, layer and place in both. It fails on any north, east or west pin
that differs, on any south pin that is out of order, spaced differently or
moved in x, and on any supply strap that differs. ``make signoff`` builds
and signs off both revisions side by side, once the base revision's clock
tree stands, and then runs the pin comparison. The trimmed revision has its own sign-off configuration,
``ganymede_pto_trim``, at the same limits as the base, and it compares the
trimmed revision's logic with the base's final netlist, where only buffers,
sizes and cloned clock gates may differ. ``make signoff-trim`` repeats the
trimmed revision's part alone.
