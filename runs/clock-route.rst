Runs groute-7 to droute-5: the clock balanced on its global routes
===================================================================

All base runs start from the clock tree of cts-12 (placement of place-9,
RTL of 0f10588; ``runs/cts.rst``), with the stage scripts of the commit
named run by hand from a copy, each in a folder of its own.

Where the skew comes from
-------------------------

A scratch script timed every clock net of groute-6 at SS twice in one
session, first on the M5 placement estimate that the tree stage balances
against, then on the global routes, and took for each net the delay from its
driver's input to its latest load. Over the 2,680 clock nets the mean change
is +1.8 ps; the trunk nets alone carry the skew:

.. code-block:: text

   net                      driver   loads  estimate  routes  change
   clock_trunk_net_610      BUFx24       4    57.3    112.2   +54.9
   clock_trunk_net_607      BUFx24       6    60.7    104.4   +43.7
   clock_trunk_net_608      BUFx24       6    63.2     90.3   +27.0
   clock_trunk_net_606      BUFx24       6    58.4     80.6   +22.2
   clock_trunk_net_594      BUFx24       6    50.3     71.1   +20.8

clock_trunk_net_610 spans 174.5 um of half perimeter and was routed 314.6
um long on M4 to M6. The leaf nets route on M3 and M4 whatever the clock
layer range says, since the router keeps that range for the nets above the
leaves.

groute-7 and groute-8: the clock nets' layers
---------------------------------------------

``groute.tcl`` of a52d2c8 with one change each, at 4 threads, figures from
a scratch script on the global routes at SS:

.. list-table::
   :header-rows: 1

   * - clock nets above the leaves
     - groute-6, M4 to M7
     - groute-7, M5 to M7
     - groute-8, M6 to M7
   * - clk registers
     - 411.5 to 513.1 ps (101.6)
     - 387.4 to 514.1 ps (126.7)
     - 398.5 to 492.0 ps (93.4)
   * - worst clock input slew
     - 236.7 ps
     - 253.3 ps
     - 188.3 ps
   * - clock inputs over 60 ps
     - 475
     - 497
     - 453
   * - wire
     - 1,352,116 um
     - 1,351,518 um
     - 1,347,872 um

All three end with no overflow. On M6 and M7 the trunk nets still come out
slower than estimated (clock_trunk_net_610 +41.8 ps, 607 +35.3 ps), so the
layers alone leave about 90 ps of skew: the tree has to be balanced on the
routes.

groute-9: balance on the global routes (adopted)
------------------------------------------------

A scratch trial on groute-8 (three rounds) took the clk registers from
398.5 to 492.0 ps to 459.7 to 495.1 ps. The committed ``groute.tcl`` runs up
to five rounds after global routing: each times the tree on the global
routes, plans the BUFx2 pads for every early branch at once with the tree
stage's own planner (moved into ``flow/scripts/clock_tree.tcl``), inserts
them, legalizes and routes the changed nets incrementally. groute-9 is that
script on cts-12 at 3 threads (38 min 41 s, 20 min of it in pin access):

.. code-block:: text

   flow: clk on global routes, round 1, 19532 registers clocked from 398.5 to 492.0 ps
   flow: round 1 padded 341 tree cells, 341 delay buffers in all
   flow: clk on global routes, round 2, 19532 registers clocked from 395.5 to 496.5 ps
   flow: round 2 padded 470 tree cells, 820 delay buffers in all
   flow: clk on global routes, round 3, 19532 registers clocked from 453.9 to 491.6 ps
   flow: round 3 padded 392 tree cells, 1212 delay buffers in all
   flow: clk on global routes, round 4, 19532 registers clocked from 457.0 to 493.4 ps
   flow: round 4 padded 141 tree cells, 1353 delay buffers in all
   flow: clk on global routes, round 5, 19532 registers clocked from 463.3 to 495.0 ps
   flow: round 5 padded 93 tree cells, 1446 delay buffers in all
   flow: clk on global routes after the pads, 19532 registers clocked from 463.0 to 496.6 ps
   flow: ring_clk on global routes after the pads, 368 registers clocked from 239.7 to 264.3 ps

The clk registers' spread on global routes fell from 101.6 ps (groute-6) to
33.6 ps. The first round moved nothing at the early end: a pad ahead of a
cell also takes that cell's load off its parent net, which speeds the
parent's other loads, and the later rounds make that up. The insertion
stays at the latest branch, about 495 ps on global routes, against the
layout figure's 400 ps at SS: padding only adds delay. ring_clk got no pads;
its 24.6 ps spread is within one pad of its latest leaf.

Balanced that way, the registers moved later against the SRAMs, whose
branches the tree stage chose against the registers' old arrivals: before
the repairs the worst hold path on groute-9 is an SRAM's read data into
``g_bank[4].u_port.read_word[45]`` (-78.6 ps; -69.1 ps on groute-6), and hold
repair then takes more buffers (below). The SRAM branches are not yet
balanced on the routes with the registers.

grepair-8 and grepair-9
-----------------------

grepair-8 is ``grepair.tcl`` of this commit, with the clock nets' layer range
still at M4 to M7, on groute-6 at 8 threads: slew and capacitance repaired
with scan_en and test_mode free, and the input ports repaired for hold with
10 ps more margin than the registers. grepair-9 is the committed script on
groute-9 at 3 threads. Figures at the end of the stage on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - grepair-7 (groute-6)
     - grepair-8 (groute-6)
     - grepair-9 (groute-9)
   * - setup before the repairs
     - -112.0 ps
     - -112.0 ps
     - -125.9 ps
   * - nets repaired for slew and capacitance
     - 69 (78 buffers)
     - 90 (101 buffers)
     - 77 (94 buffers)
   * - setup, TNS
     - -42.4 ps, -2,063 ps
     - -42.4 ps, -2,065 ps
     - -55.1 ps, -1,811 ps
   * - hold
     - +5.0 ps
     - +5.0 ps
     - +4.6 ps
   * - hold buffers
     - 3,317
     - 3,445
     - 3,743
   * - time
     - 24 min
     - 22 min 41 s
     - 29 min 38 s

The worst setup path of grepair-9 runs from ``u_wheel.tail_slot[0]`` into
the enable of ``u_wheel.u_pending.u_work_gate`` and its clones (-55.1 ps):
1,135 ps of logic, launched at 470.9 ps and checked at the gate's clock pin
at 358.3 ps, a leaf level above the registers. The path of grepair-7
(``u_cmd.conn_q[2]`` to bank 0's queue entries, 99 ps of skew) is gone.

droute-4
--------

Fill and detailed routing of grepair-8 with ``droute.tcl`` of this commit
(clock layer range M4 to M7) at 8 threads: 0 violations after iteration 6 (30,846, 3,394, 1,708, 62, 1,
1, 0), 1,125,811 um of wire and 1,241,888 vias, 1 h 11 min 53 s and 23.3 GB
at its peak.

droute-5: the balanced tree routed
----------------------------------

Fill and detailed routing of grepair-9 with the committed ``droute.tcl`` at
8 threads, beside signoff-4: 0 violations after iteration 6 (31,345, 3,283,
1,571, 27, 2, 2, 0), 1 h 23 min 28 s, 23.3 GB at peak. The layout figures
script (``make layout-figures`` with ``CHECKS_DB`` on the routed database,
extracted) against the same figures of signoff-4's layout (droute-4, tree of
cts-12 as balanced on the placement estimate):

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - droute-4
     - droute-5
   * - clk register insertion at SS (400 ps)
     - 397.0 to 490.2 ps
     - 446.0 to 485.2 ps
   * - clk register skew at SS (60 ps)
     - 93.2 ps
     - 39.2 ps
   * - clk register skew at TT (60 ps)
     - 91.9 ps
     - 37.4 ps
   * - clk SRAM skew at SS (60 ps)
     - 128.1 ps
     - 99.6 ps
   * - clk clock-pin slew at TT (60 ps)
     - 211.3 ps
     - 68.4 ps, 2 pins over
   * - ring_clk clock-pin slew at TT (60 ps)
     - 81.9 ps
     - 69.5 ps

The balance on global routes carries through routing: the register skew at
SS is 39.2 ps routed against 33.6 ps on the global routes. Insertion is
still set by the latest branch, and the SRAM skew by the SRAM branches,
which are not balanced on the routes. On the routed database's own
extraction (eco-9, below) the design misses setup by 27.6 ps and hold by
16.9 ps, against 10.2 ps and 1.2 ps on droute-4: the tree balanced to the
registers' latest arrival moves every register away from the SRAMs and the
clock gates (the clock gate enables of grepair-9's worst path), and the
repairs before routing do not make all of it up. droute-5 was not finished
or judged by ``signoff``.
