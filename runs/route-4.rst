Runs formal-1 to grepair-7: the answer path's two periods and repairs in two rounds
====================================================================================

All runs start from the global routes of groute-6 (the clock tree of cts-12
on the placement of place-9, RTL of 0f10588; ``runs/route-3.rst``), copied
into a folder of their own and taken on by hand with the stage scripts of
the commit named, at 8 threads.

The command unit's answer path
------------------------------

In signoff-1, grepair-4 and grepair-5 the worst setup path ran from the
command unit's connection register ``u_cmd.conn_q`` to its answer register
``u_cmd.answer_data_q``: 1.26 to 1.35 ns of data delay on global-route
parasitics, against a period of 1.25 ns. Read from the RTL and from the path
of grepair-5: the low three bits of the connection select one of the eight
banks' 107-bit responses through three levels of 2:1 multiplexers. The
select spreads from the centre to multiplexers beside the banks (four
BUFx6f in a row on the path, 350 ps), and the selected data comes back to
the centre (three more, 250 ps, and a 172 ps wire into the last AND). The
path crosses the die twice and cannot fit one period here.

It does not need to. The unit loads ``conn_q`` only when it accepts a
command in the idle state, then steps through the check and mark states, and
loads its answer only through ``u_answer_gate``, whose enable is the waiting
state with the selected bank's response valid (the answer for a bank that
is not built, in the check state, is constant with eight banks). The SDC of
the functional mode now gives the paths from ``conn_q`` to the answer
registers and to the gate's enable two periods, with hold on the launch
edge (commit def37b5).

formal-1 (def37b5, ``make formal``) proves it on the command unit by
k-induction with sby, with the design read unchanged and a property module
bound into it: with ``scan_en`` low, the answer gate's enable is low in
every cycle right after ``conn_q`` changes, and ``conn_q`` changes only into
the check state. The same target refutes the property on a copy of the unit
whose gate also opens in the check state:

.. code-block:: text

   SBY [../build/formal/prove] summary: successful proof by k-induction.
   SBY [../build/formal/prove] DONE (PASS, rc=0)
   SBY [../build/formal/bad] summary:   failed assertion pto_cmd_unit._witness_.check_126 at cmd_answer_props.sv:34.13-34.37
   SBY [../build/formal/bad] DONE (FAIL, rc=2)
   formal: answer multicycle path proven, and refuted on the bad copy

Its first tries failed for reasons of the check, not of the design, and
each was corrected in the property: the reset assumption could not be an
initial block under ``read_slang``, the invariant on ``ready_q`` was
asserted before the first reset edge, and ``scan_en`` was left free, which
opens every clock gate (the exception is in the functional SDC alone).

grepair-6: one round with the answer path at two periods
--------------------------------------------------------

The stage script of 2044c9c with the new SDC, on groute-6. Before repair,
on global-route parasitics, setup was -112.0 ps and hold -69.1 ps (grepair-5
had -183.8 ps before repair with the answer path at one period). After it:

.. code-block:: text

   [INFO RSZ-0040] Inserted 80 buffers.
   [INFO RSZ-0051] Resized 204 instances: 66 up, 0 up match, 0 down, 138 VT
   final |  2 | 204 | 80 | 1 | 31 | +0.0% | 0.026 | -32435.9 | 0.0 | 0 | g_bank\[6\].u_port.u_dl_sram.u_macro/wd_in[20]
   final |  0 | 3287 | 0 | +0.9% | 5.002 | 0.000 | g_bank[7].u_lane.kind_o45[0]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3287 hold buffers.
   worst slack max -37.10
   tns max -2717.35
   worst slack min -25.77
   tns min -51.63

The repairs end at +0.03 ps of setup and +5.0 ps of hold on their own view,
in which the nets that they change are estimated from placement. Once the
incremental route has given those nets routes, setup reads -37.1 ps and
hold -25.8 ps. The hold figures and the 3,287 hold buffers equal grepair-5's:
the exception does not touch hold, and hold repair runs the same.

The worst setup paths now run from ``u_cmd.conn_q[2]`` to the entries of
bank 0's queue, through the dispatch's match of the command's connection
(56 endpoints at -37.1 ps at most), and from bank registers into the
deadline SRAMs' write data and address (``g_bank[3].u_lane.rs45`` to
``wd_in``, -36.8 ps). On the first, the launch clock of ``conn_q`` arrives at
489.7 ps and the capture clock at bank 0 at 390.8 ps: the branch of the
command unit's capture gate passes ``clock_trunk_buffer_608``, which takes
146.6 ps on the global routes. Its input net, ``clock_trunk_net_610``, spans
174.5 um (half-perimeter) to four BUFx24 inputs and carries 51.5 fF of wire
on its global route against 30.1 fF on the M5 estimate of the tree stage;
the slew at 608's input is 236.7 ps. Detailed routing was started on
grepair-6 and stopped in its set-up phase, 30 minutes in, once grepair-7
was better.

grepair-7: two rounds
---------------------

The stage script of 3c7fd7f repeats the repairs once more from the routes
of the first round, so that the second round judges the first round's nets
on their routes:

.. code-block:: text

   flow: repair round 2 starts at setup -37.1 ps, hold -25.8 ps
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   worst slack max -42.42
   tns max -2063.21
   worst slack min 5.00
   tns min 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - grepair-5 (answer path at one period)
     - grepair-6 (one round)
     - grepair-7 (two rounds)
   * - setup WNS, TNS at SS
     - -183.8 ps, -2,765 ps
     - -37.1 ps, -2,717 ps
     - -42.4 ps, -2,063 ps
   * - hold WNS at FF
     - -25.8 ps
     - -25.8 ps
     - +5.0 ps
   * - hold buffers in the stage
     - 3,287
     - 3,287
     - 3,317
   * - worst setup path
     - ``u_cmd.conn_q`` to ``u_cmd.answer_data_q``
     - ``u_cmd.conn_q`` to bank 0's queue
     - ``u_cmd.conn_q`` to bank 0's queue

The second round closes hold and lowers the setup TNS by a quarter; its
worst setup path is the same, 5 ps worse, since the second round's resized
cells are again judged on placement estimates. What is left of setup is
mostly clock skew on the global routes (the trunk buffer above), which the
repairs do not touch. The tree has to be balanced on the clock nets' routes,
or its trunk nets kept short enough that their routes match the estimate.
