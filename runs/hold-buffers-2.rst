Run hold-buffers-2: the base revision's hold buffers counted stage by stage
===========================================================================

Question: ``hold-buffers-1`` counted 1,456 cells named ``hold*`` in the
base revision's final database, where the stage logs' ``RSZ-0032`` lines
add up to 1,341 (618, 699, 2, 6 and 16). Where do the 115 others come from?

Run: one scratch Tcl session (``openroad -threads 1``) on the databases of
``make-3``'s build folder, which equal ``eco-20``'s layout: each stage's
database was opened in turn and its cells whose names match
``^hold[0-9]+$`` counted. Read alongside: the repair tables of
``6_groute.log``, ``8_eco.log`` and ``9_eco.log``. 2026-12-28, 03:10.

.. code-block:: text

   5_cts 618
   6_groute 1319
   7_droute 1319
   8_eco 1437
   9_eco 1456
   final 1456

So the stages add 618 (tree stage), 701 (repairs on global routes), 0
(detailed route), 118 (first routed ECO round), 19 (second round) and 0
(finishing stage). The tree stage and the repairs on global routes match
their logs (618; 699 and 2). The first routed ECO round's log says
``Inserted 6 hold buffers`` where its database gained 118: the Buffers
column of its repair table counts up to 90 at iteration 90 and reads 2 at
iteration 100 and 6 at the end, so the message reports only the last part of
the repair, the count having started again during it:

.. code-block:: text

         90 |       0 |      90 |            0 |    +0.0% |   4.637 |   0.000 | u_timebase.time_q[2]$_DFF_P_/D
        100 |       0 |       2 |            0 |    +0.0% |   4.756 |   0.000 | g_bank[1].init_rtt_q[15]$_DFF_P_/SI
      final |       0 |       6 |            0 |    +0.0% |   5.004 |   0.000 | g_bank[5].u_lane.dl3[47]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 6 hold buffers.

The second round's log says 16 where its database gained 19; its table
shows no such fall, and the 3 others were not traced.

Result: the base's layout carries 1,456 hold buffers, 1,319 of them from
the stages before detailed routing. Figures in the README now come from the
databases, not from the ``RSZ-0032`` lines.
