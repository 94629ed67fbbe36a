Runs place-7 to droute-2: the design on the corrected floorplan
===============================================================

The floorplan of commit 552601a places every macro on the 2.16 um grid, so
``u_head2_sram`` moved from y = 57.51 um to 58.32 um and all 2,354 macro
signal pins lie on their tracks (``runs/droute.rst`` gives the cause). Every
stage from the floorplan on ran again with the committed scripts, at 8
threads, RTL of c6d8445.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup (ps)
     - hold (ps)
     - cells
     - notes
   * - place-7
     - timing-driven placement
     - +30.0, TNS 0
     - not run
     - 98,809
     - 5.9% SLVT, 50.6% after placement; floorplan check passes
   * - cts-9
     - clock tree and repair
     - -7.1, TNS -23.7
     - -0.8
     - 109,116
     - 6,706 hold buffers
   * - groute-4
     - global routing
     -
     -
     -
     - no overflow, 1,347,389 um, 9 min 56 s
   * - grepair-3
     - repairs on global-route parasitics
     - -191.0, TNS -21,997
     - -29.5
     - 115,294
     - 5,958 hold and 111 setup buffers; +5 ps before the incremental route
   * - droute-2
     - fill and detailed routing
     -
     -
     - 115,294
     - 0 violations after iteration 7; 1,098,775 um; 2 h 31 min; 44.9 GB

Detailed routing converged once the wheel SRAM sat on the M4 grid:

.. code-block:: text

   iteration        0      1      2     3    4   5   6   7
   violations  36,406  4,355  2,903    48   11   7   7   0
   [INFO DRT-0267] cpu time = 18:37:26, elapsed time = 02:30:39, memory = 41338.93 (MB), peak = 44896.46 (MB)

The router's resident size again came within 2 GB of the machine's 47 GB
at 8 threads, so nothing else ran beside it after its first minutes. A
16 GB swap file was added to the machine as a guard during the run.

Routed timing
-------------

The routed ECO stage extracts the routed design with the platform's rules
and reads the result into both corners. On ``7_droute.odb``:

.. code-block:: text

   flow: routed setup slack -165.4 ps, hold slack -26.0 ps

This equals the sign-off tool's own setup figure on the same layout
(-165.42 ps at SS, ``runs/signoff-1.rst``). The worst path runs from
``u_cmd.conn_q[0]`` to ``u_cmd.answer_data_q[33]``: its data path takes 1.21
ns, but the launching flop sits below a clock gate whose branch has four
more levels of buffering than the capturing flop's, and the launch clock
arrives 164 ps after the capture clock. The setup misses are clock skew
between gated and ungated branches, which the layout check also shows
(register skew 242.4 ps at SS, ``runs/cts.rst``).

The ECO's setup repair stopped in four attempts with the same error, after
its tenth iteration at -111.6 ps:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10388/Y'
   and net 'net10387' at grid (313215, 78375): found route to 1 pins, expected 21

It came with rebuffering, without it (``-skip_buffering``), with the
parasitics source set after the incremental route opened, and after a new
``global_route`` ahead of the incremental one (which printed nothing). The
stage now
repairs hold only, with its stop caught, and gives every tied pin its own
tie cell (see below). Setup stays open until the clock tree balances its
gated branches.

Run eco-5, the stage as committed in fe6cc1e, found the one tie net, gave
its 66 pins a ``TIELOx1`` each, and inserted 19 hold buffers, which took
hold to +5.0 ps on the mixed parasitics. Legalizing moved 486 cells by 9.1
um at most, and 894 nets lost their wires for the incremental route. Its
detailed route then reported violations far beyond any earlier run:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 1682252 violations.

It was stopped there, 25 minutes in. The cause was not found: the wires of
the untouched nets were kept and the fill was placed again before the
route, as in ``droute.tcl``. Until the stage routes cleanly, finishing and
``make signoff`` take ``7_droute.odb``.
