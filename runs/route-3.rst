Runs place-9 to grepair-4: the second freeze with the flow's own clock tree
===========================================================================

The RTL of the second freeze (0f10588: clock gates in the RTL, the resumed
sweep, every pending-set request counted, every register kept by name) was
synthesized once and taken from the floorplan through the repairs on
global-route parasitics with the committed scripts, at 8 threads:
placement of 86d0e5b (``runs/place-9.rst``), clock tree of 884e546
(``runs/cts-10.rst`` gives its trials). Detailed routing was not run in this
session.

Synthesis keeps every register: 19,900 flops, none with an automatic name
(19,575 and 16 in the first freeze), and 259 clock gates from the RTL, none
inferred.

Clock tree
----------

The stage's own lines:

.. code-block:: text

   flow: clk has 5096 ungated registers on 318 leaf buffers, 257 clock gates with 878 clones over 14436 registers
   flow: ring_clk has 298 ungated registers on 32 leaf buffers, 2 clock gates with 2 clones over 70 registers
   flow: clk round 1, 19532 registers clocked from 327.9 to 403.0 ps
   flow: clk round 4, 19532 registers clocked from 377.0 to 404.9 ps
   flow: 117 repeaters made, 33 kept on the SRAM branches
   flow: 1 SRAMs are clocked later than their targets
   flow: clk round 1, 19532 registers clocked from 385.9 to 418.9 ps
   flow: clk round 4, 19532 registers clocked from 392.0 to 421.0 ps
   worst slack max -360.55
   worst slack min -48.72
   [INFO RSZ-0040] Inserted 19 buffers.
   [INFO RSZ-0032] Inserted 764 hold buffers.
   worst slack max 0.40
   worst slack min -0.12

The setup miss of 360 ps before repair was repaired with 19 buffers and 42
resized cells; its paths were not read before the repair, so the cause is
not recorded. The first four rounds
balance the tree as built and legalized, the last four
once the SRAM branches hang on it and everything is legal again. The
registers of ``clk`` end within 29 ps of each other at the slow corner, but
the latest arrives at 421 ps, 21 ps over the 400 ps that the plan allows:
legalizing the tree and its 766 first pads moved the latest branch from 405
to 419 ps. The SRAMs are clocked 139 to 182 ps at the fast corner, one of
them 11 ps later than its target. These figures rest on wires estimated from
placement, and the layout check measures them again on the routed design.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-9 (first freeze, tool's tree)
     - cts-11
   * - clock gates in the layout
     - 341, inferred
     - 259 from the RTL and 880 clones, all ICGx4
   * - register arrival at SS, ``clk``
     - 451 to 693 ps routed (signoff-1)
     - 392 to 421 ps estimated
   * - delay pads
     - none
     - 1,176
   * - hold buffers after repair
     - 6,706 (12,664 routed)
     - 764
   * - setup and hold after repair
     - -7.1 ps, -0.8 ps
     - +0.40 ps, -0.12 ps
   * - cells
     - 109,116
     - 106,726 without taps

Clock tree of 0e6342d (cts-12)
------------------------------

The stage was run once more on the same placed database with the root buffer
at the clock pin and a single balance after the SRAM branches and
legalization (trials 10o and 10p in ``runs/cts-10.rst``), by running the
stage's script on a copy of place-9 outside the make flow:

.. code-block:: text

   flow: clk round 1, 19532 registers clocked from 328.1 to 403.4 ps
   flow: clk round 4, 19532 registers clocked from 377.0 to 405.1 ps
   worst slack max -357.06
   worst slack min -54.67
   [INFO RSZ-0032] Inserted 887 hold buffers.
   worst slack max -0.93
   tns max -0.93
   worst slack min 0.01

Read from its database with the same placement estimate, the registers of
``clk`` arrive from 378.8 to 406.4 ps at the slow corner (27.6 ps apart) with
814 pads and 887 hold buffers, against 390 to 422 ps, 1,176 pads and 764 hold
buffers for cts-11. The insertion is still 6 ps over the 400 ps bar on this
estimate.

Global routing and its repairs
------------------------------

.. code-block:: text

   Total          5219814       1945276           37.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1350561 um
   worst slack max -147.39
   worst slack min -66.00
   [INFO RSZ-0094] Found 742 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 63 buffers.
   [INFO RSZ-0046] Found 1494 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2867 hold buffers.
   worst slack max -89.40
   tns max -8888.21
   worst slack min 0.65

``groute-5`` routed every net without overflow. On global-route parasitics
the setup slack fell from +0.40 to -147.4 ps and the hold slack to -66.0 ps.
``grepair-4`` brought setup to -89.4 ps (TNS -8,888 ps) and met hold with
2,867 more hold buffers (3,631 in all, 109,732 cells without taps).

The worst path, ``u_cmd.conn_q[1]`` to ``u_cmd.answer_data_q[29]``, is one of
the command unit's own paths. It carries 1,258 ps from the launch clock pin
to the endpoint, and its launch clock arrives 56 ps after its capture clock
on these parasitics, with the 5% derates on both clock paths, which part
right after the root. On global-route parasitics the trunk buffer
``clock_trunk_buffer_608`` on both clock paths takes 115 to 130 ps, where
the placement estimate gave 58 to 66 ps, so the balance drawn on the
placement estimate does not hold on the routes. The next steps are to
balance again on the clock nets' global routes, to route the trunk's long
nets on the upper layers with a wider rule, and to read the command unit's
long paths.

.. list-table::
   :header-rows: 1

   * - figure
     - grepair-3 (first freeze)
     - grepair-4
   * - setup at SS
     - -191.0 ps
     - -89.4 ps, TNS -8,888 ps
   * - hold
     - -29.5 ps
     - +0.65 ps
   * - hold buffers
     - 5,958
     - 3,631 (764 after the tree, 2,867 here)
   * - cells
     - 115,294 routed
     - 109,732 without taps

Global routing of cts-12 (groute-6, grepair-5)
----------------------------------------------

The same two stages on the clock tree of cts-12, run on its copy outside the
make flow:

.. code-block:: text

   Total          5219815       1948317           37.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1352116 um
   worst slack max -219.86
   worst slack min -69.14
   [INFO RSZ-0040] Inserted 81 buffers.
   [INFO RSZ-0032] Inserted 3287 hold buffers.
   worst slack max -183.77
   tns max -2765.26
   worst slack min -25.77

Setup came out worse than grepair-4, and hold was not met. The worst path is
the same command-unit path as in grepair-4 and in signoff-1
(``u_cmd.conn_q[1]`` to ``u_cmd.answer_data_q[42]``): 1,349 ps of data delay
from the launch clock pin, and a launch clock 64 ps after the capture clock.
Both clock trees leave this path at the top, so besides balancing the tree on
routed clock nets, the command unit's answer path needs its logic read and
cut, which was not done in this session.
