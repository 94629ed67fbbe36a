Run hold-buffers-1: where the base revision's hold buffers sit
===============================================================

Question: the base revision's signed-off layout carries 1,341 hold buffers
by its stage logs (618 in the tree stage, 699 and 2 in the two rounds of
repairs on global routes, 6 and 16 in the routed ECO rounds), where a
balanced tree should need a few hundred. What do they delay?

Run: scratch Tcl sessions on ``build/flow/final.odb`` of ``make-3`` (equal
to ``eco-20``'s layout), 23:50 to 23:58. Every cell named ``hold*`` was
counted (all are BUFx2, 1,456 of them; the 115 more than the logs' counts
were not traced). A chain is a run of such buffers, each driving the next;
its head is the cell or port that drives the first one, its ends the pins
that the last ones drive.

.. code-block:: text

   hold: 1456 hold buffers
   hold: drives flop: 484
   hold: drives hold: 511
   hold: drives logic: 454
   hold: drives flop+logic: 6
   hold: drives flop+hold: 1
   hold2: 944 chains
   hold2: from flop: 552
   hold2: from logic: 177
   hold2: from port: 215
   hold3: chain from a flop ends at SI of flop: 350
   hold3: chain from a flop ends at A of logic: 153
   hold3: chain from a flop ends at B of logic: 56

No hold buffer drives an SRAM pin. Of the 944 chains, 215 start at input
ports, which are repaired with 10 ps more margin than the registers (the
input budgets' hold, ``grepair.tcl``), and 552 at a register's output; 350
of the ends of those lie on scan inputs (SI), where a register's output
reaches the next register of its chain with no logic between them, so the
clock skew between the two stands against the scan flop's hold time alone;
the library gives the SI hold check no condition, so it holds in function
too (``cts.tcl``). Functional paths from logic take 177 chains.

So the count follows the scan chains' order and the input ports more than
the tree's balance: chains are stitched by location (``place.tcl``), and
two neighbours on different leaves of the tree see the leaves' skew. What
this points to, not tried: stitch each chain's neighbours on one clock leaf
where the order allows, which needs the chains restitched after the tree.
