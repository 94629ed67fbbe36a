Runs eco-10 and eco-11: the routed ECO on droute-4 with a delayed capture clock
================================================================================

Both runs take the routed database of droute-4 (the layout of signoff-4,
``runs/signoff-4.rst``) through ``flow/scripts/eco.tcl`` at 8 threads, each
in a build folder of its own, from copies of the scripts.

The setup miss and its room
---------------------------

signoff-4 missed setup by 10.2 ps on 11 endpoints, all paths from
``u_cmd.conn_q[2]`` into the bank 0 queue entries behind one clone of their
clock gate, ``g_bank[0].u_queue.g_body[1].u_entry_gate.u_cell_clone_819``
(15 registers). eco-8's setup repair had found one cell to change. A
scratch timing session on droute-4's own extraction read the slack at the
pins of the registers on both sides:

.. code-block:: text

   u_cmd.u_capture_gate.u_cell_clone_282 (launch side, 9 registers)
     conn_q[2]   setup at D 314.5   hold at D 21.0   setup after QN -10.2   hold after QN 17.8
     context_q[66]                                                          hold after QN 7.3
   g_bank[0].u_queue.g_body[1].u_entry_gate.u_cell_clone_819 (capture side, 15 registers)
     entry[14]   setup at D -10.2   hold at D 134.2  setup after QN 954.3   hold after QN 16.5
     least over the 15: hold at D 110.0, setup after QN 927.9; gate enable hold 91.2

Taking the launch gate's BUFx2 pad out would move nine registers earlier,
and one path from them keeps 7.3 ps of hold. Delaying the capture gate by
one pad costs its registers nothing that cannot be made up: their outgoing
paths keep over 900 ps of setup, and their data inputs over 100 ps of hold.

``eco.tcl`` now does that for every clock-tree cell that clocks a register
with a setup miss (``delay_capture_clocks``): it puts whole BUFx2 pads ahead
of the cell's clock input, enough to cover the worst miss and 5 ps, where
the paths leaving every register below keep twice that delay in setup
slack. Hold taken from the registers' inputs is left to the hold repair that
follows, with ``scan_en`` free. The first form of the rule also asked twice
the delay in hold at the data and scan inputs, and refused this gate for the
scan inputs' 13.0 ps; that run was stopped and the rule changed.

eco-10: the route of the changed nets
-------------------------------------

.. code-block:: text

   flow: routed setup slack -10.2 ps, hold slack -1.2 ps
   flow: 126 pins over their slew limit with scan_en free
   flow: 1 delay pads ahead of g_bank\[0\].u_queue.g_body\[1\].u_entry_gate.u_cell_clone_819
         (15 registers, worst setup -10.2 ps, least setup after them 920.7 ps, least hold before 13.0 ps)
   [INFO RSZ-0038] Inserted 6 buffers in 22 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   flow: 96 new, resized or moved cells; 195 nets routed again

The detailed route of the 195 changed nets ran in a session of its own
(``flow/scripts/eco_route.tcl``): pin access 12 min 18 s, iteration 0 12
min 45 s with 376 violations, iteration 1 10 min 12 s with 18, and then the
same stop as eco-9 on another unchanged flop:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_bank\[3\].u_lane.lma23\[8\]$_DFF_P_/SI does not have access point

That pin's net, ``_006389_``, kept its wire in the ECO. ``eco.tcl`` then
took the net off as ``signoff help closing`` describes: it disconnected and
reconnected one pin of the net inside an incremental global route and took
its wire off. The incremental global route gave the net no guides, and the
stage's own check stopped it:

.. code-block:: text

   Error: eco.tcl, 307 _006389_ got no global route for the ECO's detailed route

Two scratch sessions on the ECO's placed database tried the same net alone,
with a pin reconnected and with its flop moved in place, wire taken off
first: both ended the incremental route in 14 s with no guides for it. A
session that has not routed the whole design globally gives no new route
to a net whose pins did not move. The 195 changed nets did get their
guides in the ECO session, since their cells were new or moved.

eco-11: every wire taken off, the guides kept
---------------------------------------------

The second remedy of ``signoff help closing`` is to destroy every wire and
keep the guides. ``eco.tcl`` now writes the repaired placement with every
guide kept (``8_eco_guided.odb``), routes the changed nets first, and on a
DRT-1231 stop routes the whole design again from that database, every wire
taken off, rows filled first and the router's iteration limit of the
detailed-route stage. ``FLOW_ECO_ROUTE=all`` goes to the whole route at
once, which eco-11 used, since both ECO routes that reached the third
iteration had stopped there.

eco-11 ran the same repairs as eco-10 (the same pad, 6 slew buffers, 88
hold buffers, 96 cells) and then the whole route:

.. code-block:: text

   flow: wires taken off 111409 nets
   flow: every net has a global route
   [INFO DRT-0199]   Number of violations = 31017.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3438.
   [INFO DRT-0199]   Number of violations = 1628.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.     (iteration 5)
   flow: 0 routing violations left
   flow: after the ECO setup slack -1.4 ps, hold slack 2.0 ps
   flow: 126 pins over their slew limit with scan_en free

The route took 55 min 41 s at 8 threads (1,125,586 um, 1,241,421 vias;
droute-4: 1,125,811 um), the stage 1 h 18 min 36 s, 23.1 GB at peak. On the
ECO's own extraction the bank 0 queue paths keep 4.5 ps; the worst setup
path is now ``u_wheel.op_conn[2][1]`` into ``u_wheel.wx_valid[0]``, -1.4 ps
on one endpoint, which the route moved (it was not among the misses on
droute-4). Hold is met at both corners.

The slew count did not move: 126 pins over their limit before and after,
counted by the flow at both corners with ``scan_en`` free. The resizer saw
22 nets over the limit and buffered them on the placement estimate of the
nets it changed, while the pins over the limit sit on routed nets around
bank 6 (``runs/signoff-4.rst``); the estimate of a split net is shorter
than the route it gets there. That remains open.
