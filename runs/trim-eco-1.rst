Run trim-eco-1: the routed ECO of the trimmed revision
=====================================================

Input: the routed database of ``trim-droute-1`` (``runs/trim-route-2.rst``),
whose own extraction missed setup by 58.4 ps (419 endpoints) and hold by
21.2 ps (62 endpoints), with 441 pins over the slew limit. Stage script
``eco.tcl`` of bb02b8f (slew margin 20%, setup repair without buffer
removal), ``FLOW_ECO_ROUTE=all`` (every wire taken off and every net routed
again on the kept guides, the route that ``eco-11`` fell back to), 8
threads, in ``build/trim8``.

A first start, with the slew margin but without ``-skip_buffer_removal``,
was stopped: its setup repair ended at once with GRT-0703 ("No segment was
found in the routing that connects to the pin position"), before its first
move, and left 70 endpoints at -51.5 ps on its own estimate. The first move
of the resizer's sequence there was ``UnbufferMove``, which is absent from
the sequence with ``-skip_buffer_removal``, and with that option the same
repair ran; the error was not traced further.

.. code-block:: text

   before       setup -58.4 ps, hold -21.2 ps, 441 slew pins (scan_en held or free)
   clock pads   30 tree cells padded, 21 of them by 2 pads (bank 0's queue entry gates),
                9 by 1; no insertion bound yet
   slew         565 pins over the limits less 20%, 528 buffers in 563 nets, 5 resized
   setup        70 endpoints from -51.5 ps to +0.7 ps on the ECO's estimate
                (26 resized, 5 buffers, 3 pin swaps)
   hold         449 endpoints, 378 hold buffers
   route        1,077 new, resized or moved cells, 2,071 nets changed; all 110,869 wires
                taken off; violations 37,547 / 4,940 / 3,349 / 133 / 0 in iterations 0 to 4
                route 1 h 12 min, stage 1 h 44 min, peak 22.7 GB
   after        own extraction: setup -27.2 ps (TNS -197.6 ps), hold +0.07 ps, 114 slew pins

The setup misses left after the route, from the ECO's timing report:

.. code-block:: text

   -27.2  cmd_rsp_conn[3] (output port; also [4] -15.5, [6] -8.2)
   -24.8  u_wheel.u_pending.u_work_gate.u_cell_clone_0/ENA (and its 3 siblings, -23.5 to -24.2)
   -15.1  g_bank[3].u_port.u_dl_sram.u_macro (write data)
   -12.4  g_bank[1].u_queue.g_body[6].u_entry_gate.u_cell_clone_725/ENA

The finishing stage (``finish.tcl`` on ``8_eco.odb``) wrote the GDS with no
orphan cell.

Layout figures (``make layout-figures``, ``build/checks_trim8``):

.. code-block:: text

   utilization of the netlist (54.0 to 58.0 %)                     56.15 %    PASS
   SLVT share of 111559 cells (at most 32.0 %)                      4.81 %    PASS
   clk slow register insertion (at most 400.0)               352.0-409.0 ps   FAIL
   clk slow register skew (at most 60.0)                            57.0 ps   PASS
   clk slow SRAM skew (at most 60.0)                               157.0 ps   FAIL
   clk typical register skew (at most 60.0)                         48.6 ps   PASS
   clk typical SRAM skew (at most 60.0)                            119.6 ps   FAIL
   clk typical clock pin slew (at most 60.0)                        57.7 ps   PASS
   ring_clk slow register insertion, skew                  257.0-279.8 ps, 22.7 ps   PASS
   ring_clk typical clock pin slew (at most 60.0)                   58.2 ps   PASS

The ECO's clock pads took the latest register from 399.3 to 409.0 ps.
``eco.tcl`` now stops its pads at 390 ps (7a21750); tried on the routed
database of ``trim-droute-1`` with its extraction, 15 of the 30 cells then
take one pad and 15 none. The SRAM skew is that of the tree of
``trim-droute-1``, built before the SRAM window (bb02b8f).

Pin comparison (``make compare-pins`` against the base's ``eco-11``):
PASS, 134 north, 351 east, 101 west pins unchanged, 20 south pins in order
and spacing.

Run trim-signoff-1: the first sign-off run of ganymede_pto_trim
---------------------------------------------------------------

``signoff run signoff/ganymede_pto_trim.toml -j 5 -D layout=build/trim8 -D
base=B``, where B holds the base's synthesized netlist and the final netlist
of ``eco-11``, the base layout whose scan chains the trimmed revision copied
(1 h 41 min, 13.9 GB, beside ``droute-6``):

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 98 pins over; worst _135108_/A1 0.7625 ns (at most 0.32)
           fail slew/func/TT: 95 pins over; fail slew/func/FF: 105 pins over (and the same in shift)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.024833 ns (at least 0), u_wheel.tail_slot[0]$_DFFE_PP_/QN to
                u_wheel.u_pending.u_work_gate.u_cell_clone_0/ENA; 12 of 42144 endpoints miss
           fail output_setup/func/SS: -0.024212 ns (at least 0), u_cmd.conn_q[3]$_DFF_P_/QN to
                cmd_rsp_conn[3]; 3 of 202 endpoints miss
   PASS  power, ir, clocks, sdc, routing, rtl, gatesim, drc, mutants, ...
   ERROR record       runs/signoff.csv has no row for ganymede_pto_trim: run once with --record
   SIGNOFF FAIL ganymede_pto_trim (not signed off): 27 passed; failed: slack, electrical, record

Hold is met in both modes at every corner (hold_slack_ns = 7.1e-05), power
87.4 mW. The run had no pending rows for this level; they are now in
``signoff/pending``, and the next whole run writes its row with
``--record``.

The worst slew pins sit on nets of placement-stage repair buffers that run
along the SRAM row from channel to channel: ``net11777``, driven by
``place11787`` (BUFx6f) at x = 214.9 um, y = 63.2 um, has loads at x = 146.7
and 103.2 um at the same height, across the SRAMs between them, where only
M5 to M7 are free (read from the final database with a scratch script).
The ECO's repair, on the extracted parasitics of that net, buffered it on
placement estimates, and the routes of its new nets detour in the same way.

Own checks on the same layout (``build/checks_trim8``): scan shift through
the 16 chains (19,900 flops) PASS, four-state reset PASS, layout figures as
above (FAIL on insertion and SRAM skew).

Views of trim-eco-1
-------------------

The commands of ``make revision-views`` (``flow/finish.mk``), run by hand in
``build/trim8``, since make's stage checksums do not cover that folder: two
``views.tcl`` sessions, one a corner with only that corner's libraries
(about 4.5 minutes and 2.6 GB each at 2 threads), ``pins.tcl``, and the
copies of the final database, netlist, SDC and GDS:

.. code-block:: text

   ganymede_pto.lef          SIZE 500.364 BY 100.956
   ganymede_pto_slow.lib     SS, 608 pins, with ganymede_pto_slow.spef
   ganymede_pto_fast.lib     FF, 608 pins, with ganymede_pto_fast.spef
   ganymede_pto_pins.csv     668 pin shapes
   ganymede_pto.odb, .gds, .v, .sdc, _shift.sdc

These are views of a layout that is not signed off. The base revision's
views are built the same way once its layout is chosen.

Run trim-route-5: the trimmed revision on the chains of cts-15
--------------------------------------------------------------

The trimmed revision takes its scan chains from the base's tree stage, so
the base of ``cts-15`` needs a trimmed layout of its own. The stage scripts
of 2998dd8, floorplan to the repairs on global routes, with the base's
chains read from ``cts-15``'s database, at 3 threads beside ``droute-6``,
``eco-12`` and ``trim-signoff-1``:

.. code-block:: text

   floorplan  strip 11.904 um (248 M4 pitches), trimmed core 496.044 x 96.390 um, 56.15%
   place      41 min
   cts        SRAMs after their pads 244.4 to 300.9 ps at SS (2 short of their lead at FF);
              1,092 hold buffers; worst slack max +0.79 ps, min -1.04 ps; 33 min
   groute     1,502,579 um; clk on global routes 328.3 to 375.9 ps before the pads,
              354.4 to 386.5 ps after them; SRAMs 258.6 to 298.1 ps; 1 h 18 min
   grepair    setup -1.2 ps, hold +5.0 ps; 22 min

It was not routed in detail.
