Runs cts-15 to grepair-11: the base revision rebuilt on the tree split at the SRAM row
======================================================================================

The base revision's routed layout of ``signoff-5`` (``eco-11``) kept the tree
of ``cts-12``, balanced on the placement estimate, whose nets ran along the
SRAM row: its layout figures failed on insertion (up to 489.0 ps at SS),
register skew (92.9 ps), SRAM skew (129.2 ps) and clock-pin slew (209.5 ps
at TT). Sign-off failed on 88 slew pins at SS and on setup by 1.4 ps. These
runs build the base again from its placement with the scripts that split
every level of the tree at the SRAM row, and with three further changes
made for them.

Inputs
------

- Placement: ``build/flow/4_place.odb`` (``place-9``). A scratch rebuild of
  synthesis, floorplan and power grid with the current scripts gave the same
  netlist (``cmp``) and the same ``3_pdn.odb`` (identical DEF). ``place.tcl``
  has changed since ``place-9`` only in the clock nets' routing layers
  (M6-M7 for M4-M7), which placement with ideal clocks does not time; the
  placement was not rerun.
- Stage scripts: bb02b8f for ``cts``, the same with ``groute.tcl`` of
  9383fbb for ``groute-11`` and ``grepair-11``; 4 threads for ``cts``,
  ``groute-10`` and ``grepair-10``, 3 for ``groute-11`` and ``grepair-11``.

Changes (bb02b8f, 9383fbb)
--------------------------

- SRAM window. The tree stage hangs each SRAM on an early branch before the
  balance pads the registers; the balance then moves the registers later by
  different amounts, and the SRAMs' leads differ with them (150.7 to 307.6
  ps at SS in ``trim-droute-1``, 156.9 ps of SRAM skew). After the balance,
  and again after the balance on global routes, each SRAM's allowance is its
  slack to the 40 ps lead at FF that the plan sets, scaled from FF to SS by a
  pad's delay (24 ps over 15 ps); the SRAMs that keep their lead are padded
  up to the least allowance (``sram_window_plan`` in ``clock_tree.tcl``).
- Slew margin. The repairs on global routes and in the routed ECO aim 20%
  below the slew and capacitance limits.
- Resistance-aware global routing in the base, as in the trimmed revision
  (9383fbb, after ``groute-10``).

Results
-------

.. code-block:: text

   cts-15     clk: 5,096 ungated registers on 302 leaf buffers, 257 clock gates with 881 clones
              balance: clk registers 361.8 to 390.4 ps at SS on the estimate, 751 pads
              SRAMs after the balance 200.7 to 300.9 ps, after 2 rounds of pads 258.3 to 300.9 ps
              (1 SRAM short of its lead at FF)
              642 hold buffers; worst slack max +0.33 ps, min -0.06 ps; 23 min 50 s
   groute-10  without -resistance_aware: 1,345,574 um
              clk on global routes 355.2 to 419.4 ps before the pads,
              404.3 to 436.5 ps after 5 rounds and 1,312 pads
              SRAMs 306.0 to 325.8 ps after their pads; 35 min
   grepair-10 slew: 279 pins found, 298 buffers in 273 nets; 38 nets in round 2
              hold: 897 + 18 buffers; setup -48.5 ps (TNS -2,656 ps), hold +5.0 ps; 26 min
              worst: u_wheel.tail_slot[0] into the enable of u_wheel.u_pending.u_work_gate
   groute-11  with -resistance_aware: 1,340,464 um
              clk on global routes 351.4 to 398.1 ps before the pads,
              390.7 to 419.6 ps after 5 rounds and 1,575 pads
              SRAMs 286.7 to 313.4 ps after their pads, none short of its lead; 42 min
   grepair-11 slew: 285 buffers in 259 nets; 8 buffers in 34 nets in round 2
              hold: 753 + 5 buffers; round 2 started at -23.9 ps
              setup -22.1 ps (TNS -239.7 ps), hold +5.0 ps; 23 min

Hold buffers before routing: 642 + 758 = 1,400 in ``grepair-11`` against
887 + 3,445 = 4,332 on the tree of ``cts-12`` (``grepair-8``).

The pads of the balance on global routes raise the latest register in every
round (398.1, 409.5, 412.3, 414.6 ps in rounds 1 to 4 of ``groute-11``;
375.3 to 387.4 ps in ``trim-route-4``). A pad goes ahead of a tree cell's
input, so the net above it changes and is routed again, and the branches
that share that net move with it. This is read from the round figures, not
traced net by net. The insertion of the plan (400 ps at SS) is therefore
missed on global routes in both runs, by 19.6 ps in ``groute-11``.

``groute-11`` met the plan better on both counts, so ``droute-6`` routes it;
``droute`` of ``groute-10`` was started first and stopped after 20 minutes.

Run droute-6
------------

Fill and detailed routing of ``grepair-11`` (``droute.tcl``, 8 threads,
beside ``trim-signoff-1`` and the trimmed revision's placement):

.. code-block:: text

   violations 30,879 / 3,254 / 1,891 / 65 / 1 / 1 / 0 in iterations 0 to 6
   1,110,379 um, 1,270,333 vias; 1 h 23 min; peak 23.1 GB
   own extraction (the routed ECO's first step): setup -1.2 ps, hold -6.1 ps,
   34 pins over the slew limit (with scan_en free or held)

Against ``droute-4``, the routed input of ``eco-11`` (tree of ``cts-12``):
setup -1.2 ps for -10.2 ps, hold -6.1 ps for -1.2 ps (sign-off's figures for
``droute-4``, own extraction here), and 34 slew pins for 126 on the flow's
count.

Run eco-12
----------

The routed ECO of ``droute-6`` (``eco.tcl`` of 2998dd8, ``FLOW_ECO_ROUTE=all``,
8 threads, beside the trimmed revision's stages):

.. code-block:: text

   before       own extraction: setup -1.2 ps, hold -6.1 ps, 34 slew pins
   clock pads   3 tree cells clock registers with setup misses (-0.2 to -1.2 ps);
                none padded: their latest registers stand at 398.5 to 400.6 ps,
                above the 390 ps bound
   slew         106 pins over the limits less 20%, 57 buffers in 106 nets
   setup        3 endpoints, 2 cells resized
   hold         165 endpoints, 137 hold buffers
   route        228 new, resized or moved cells, 456 nets changed; every wire taken off;
                violations 31,230 / 3,428 / 1,856 / 32 / 5 / 1 / 1 / 0 in iterations 0 to 7
                route 1 h 0 min, stage 1 h 28 min, peak 23.3 GB
   after        own extraction: setup +0.85 ps, hold +1.95 ps, 27 slew pins (scan_en free)

Setup and hold are met on the flow's own extraction; sign-off has not
judged this layout.

Layout figures of eco-12 (``make layout-figures``, ``build/checks_b9r``):

.. code-block:: text

   utilization of the netlist (48.0 to 52.0 %)                       49.86 %    PASS
   SLVT share of 109097 cells (at most 32.0 %)                        4.87 %    PASS
   clk slow register insertion (at most 400.0)                 382.1-424.4 ps   FAIL
   clk slow register skew (at most 60.0)                              42.3 ps   PASS
   clk slow SRAM skew (at most 60.0)                                  27.6 ps   PASS
   clk typical register skew (at most 60.0)                           39.8 ps   PASS
   clk typical SRAM skew (at most 60.0)                               24.7 ps   PASS
   clk typical clock pin slew (at most 60.0)                          64.1 ps   FAIL
       slowest at clock_trunk_buffer_543/A, 1 of 27909 pins over 60.0 ps
   ring_clk slow register insertion, skew                  233.8-255.7 ps, 21.9 ps   PASS
   ring_clk typical clock pin slew (at most 60.0)                     51.8 ps   PASS

Against ``eco-11`` (tree of ``cts-12``): register skew 42.3 ps for 92.9 ps,
SRAM skew 27.6 ps for 129.2 ps, clock-pin slew at TT 64.1 ps at one pin for
209.5 ps, latest register 424.4 ps for 489.0 ps.

Scan shift through the 16 chains (19,900 flops) and the four-state reset
check on ``eco-12``'s final database: both PASS (``build/checks_b9r``).

Run signoff-6p: slack, electrical and clocks on eco-12 (partial)
----------------------------------------------------------------

``signoff run signoff/ganymede_pto.toml -j 8 -D layout=B --only
slack,electrical,clocks``, where B is ``eco-12``'s folder. A run with
``--only`` is no sign-off. Slack and electrical ended after 12 minutes; the
run was stopped before ``clocks`` ended, so port skew and clock-pin slew
were not judged on this layout.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 27 pins over; worst place11746/A 0.3982 ns (at most 0.32),
                g_bank[3].u_lane.u_stage4_gate.u_cell/SE 0.3874 ns (at most 0.32)
           fail slew/func/FF: 27 pins over; worst g_bank[3].u_lane.u_stage4_gate.u_cell/SE 0.3993 ns
           (27 pins at TT, and the same in shift)
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
                ganymede_pto:slack:setup/func/SS: remove the row

From the run's timing tables (``timing/MODE/CORNER/sta.tsv``), least slack
of each kind:

.. code-block:: text

   func  SS  setup +0.85 ps (g_bank[5].u_queue.g_body[6].u_entry_gate.u_cell_clone_463/ENA
             from g_bank[0].u_queue.free_count[0]), hold +1.5 ps, output setup +79.8 ps
   func  TT  setup +199.6 ps, hold +6.2 ps
   func  FF  setup +256.7 ps, hold +2.0 ps, output hold +32.7 ps
   shift     setup +1,081.8 ps at SS; hold as in func

Setup and hold are met in both modes at every corner on sign-off's own
extraction; the slack check failed only on the pending row of ``eco-11``'s
setup miss, which is now removed. The slew row now holds this run's figures.
