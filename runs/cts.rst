Runs cts-1 to cts-6: clock trees
================================

The clock tree stage (``flow/scripts/cts.tcl``) ran three times on the
placement of run place-5. Each run takes the SRAM clock pins off the tree,
builds the tree with BUFx12 buffers, hangs every SRAM on an early branch,
sources the SDC again against the built tree, and repairs setup and then hold
at the slow and fast corners.

cts-1 was stopped in the SRAM step. It walked up from a register's leaf net
to pick the SRAM's branch, and that walk passed through a clock gate, so the
SRAMs would have been clocked from gated nets. The branch is now chosen only
from the ungated tree, which is collected from the clock port through buffers.

cts-2 was stopped in hold repair. The nearest early-enough branch was picked,
and each SRAM kept the earliest branch it had been given, so the head SRAMs
were clocked at 67 ps and 112 ps against targets of 208 ps, and the bank 3
RTT SRAM at 89 ps against 188 ps. Their read data then reached the capturing
registers far too early, and hold repair stalled on them:

.. code-block:: text

   [INFO RSZ-0046] Found 11643 endpoints with hold violations.
        4110 |       0 |    2945 |     0 |    +1.5% | -172.326 | -41355.031 | u_wheel.head3_q[5]$_DFFE_PP_/D

cts-3 kept, for each SRAM, the latest branch that was at most 20 ps late, and
repaired hold with no margin and with ``scan_en`` and ``test_mode`` free. The
same three SRAMs still came out at 67 to 112 ps, because no nearer branch was
early enough, but the run completed:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 5514
   [INFO CTS-0102]  Path depth 7 - 8
   worst slack max -119.94        (before repair)
   worst slack min -192.35
   [INFO RSZ-0046] Found 6146 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12862 hold buffers.
   worst slack max -0.85          (after repair)
   worst slack min -1.14

The hold buffers come to 13% of the cells. Of the 5,847 endpoints that missed
hold before repair, 4,327 were scan inputs (``SI``). The library gives the
scan flops' hold checks at ``SI`` no condition on ``SE``, so they count in
function too, and the chains, stitched by location before the tree existed,
join flops on different leaf nets. The worst functional misses, down to
-70 ps, were register-to-register copies between a clock-gated branch and an
ungated one, such as ``u_port.read_word`` to ``u_lane.dl3`` in bank 0. The
register tree reached the flops between 219 and 294 ps at the fast corner
(415 to 550 ps at the slow one).

Two changes followed for the next tree: an SRAM that comes out more than 30 ps
earlier than its target gets delay buffers in series ahead of its branch
buffer, and the chains are reordered after the tree so that flops on one leaf
net follow each other.

The east pins of this placement were also found to lie along the die edge
instead of along their M4 tracks. The 351 east pins then took 0.288 um each
and ran off the die, up to y = 152 um on a 110.7 um die, and the router's pin
access failed on them (``DRT-0074 No access point for PIN/cmd_conn[0]``). The
floorplan check did not look for pins outside the die, and now does, failing
this database with 146 pins outside the die and 306 across their tracks. The
floorplan was fixed and placed again, so these trees were not routed.

Runs cts-4 to cts-6, on the place-6 database
--------------------------------------------

cts-4 and cts-5 stopped at a check of the SRAM branches that failed any SRAM
more than 20 ps later than its target (bank 0's deadline SRAM at 20.2 ps, then
bank 1's RTT SRAM at 21.9 ps). The target already holds a 40 ps margin, and
the hold repair makes up what an SRAM lacks, so the stage now reports those
SRAMs instead of stopping. cts-6 on commit c9d6382 with the current
``cts.tcl`` completed:

.. code-block:: text

   flow: 34 delay buffers pad the SRAM branches
   flow: 8 SRAMs are clocked later than their targets
   flow: 14931 scan inputs reconnected, 0 idle buffers removed
   worst slack max -151.07        (before repair)
   worst slack min -116.00
   [INFO RSZ-0046] Found 2616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5986 hold buffers.
   worst slack max 1.01           (after repair)
   tns max 0.00
   worst slack min -0.60

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3 (place-5, chains by location)
     - cts-6 (place-6, chains by leaf net)
   * - endpoints missing hold before repair
     - 6,146
     - 2,616
   * - hold buffers
     - 12,862
     - 5,986
   * - earliest SRAM clock against its target
     - 67 ps against 208 ps
     - 147 ps against 168 ps
   * - setup / hold after repair (ps)
     - -0.85 / -1.14
     - +1.01 / -0.60

The SRAMs now lie between 30 ps early and 22 ps late against their targets.
The tool's skew report, which counts the SRAM clock pins, gives
295 ps on ``clk`` (506 ps at a lane register, 251 ps at bank 7's deadline
SRAM) and 130 ps on ``ring_clk``. Both figures are read again at sign-off on
the routed design.

Trials cts-7a and cts-7b: clock slew (not in the flow)
-------------------------------------------------------

The layout check read cts-6's clock-pin slew up to 370 ps at the typical
corner, worst at the inputs of the SRAM branch buffers, and 198 tree pins over
the 60 ps limit. Two trials on the place-6 database, each with a copy of
``cts.tcl`` that stops once the SRAMs are hung, measured what two changes do.
Their figures come from ``scripts/layout_figures.tcl`` on the trial databases,
with placement estimates, before hold repair, which does not touch the tree.

- cts-7a: an SRAM branch longer than 60 um is carried to the SRAM's buffer by
  BUFx12 repeaters at most 60 um apart, each counted at 16 ps when the branch
  is chosen. All 18 SRAMs then found a branch within their targets by the
  fifth round, 3 of them up to 6 ps late after legalization, against 8 up to
  22 ps late in cts-6; 12 repeaters were kept.
- cts-7b: cts-7a, and ``repair_clock_nets -max_wire_length 60`` right after
  the tree is built, which put 53 buffers into 43 long clock wires.

.. list-table::
   :header-rows: 1

   * - figure (typical corner unless named)
     - cts-6
     - cts-7a
     - cts-7b
   * - clock-pin slew, worst
     - 369.8 ps
     - 236.0 ps
     - 105.2 ps
   * - clock pins over 60 ps, typical / slow
     - 198 / 290
     - 189 / 284
     - 32 / 107
   * - register skew on ``clk``, slow
     - 198.1 ps
     - 174.6 ps
     - 167.3 ps
   * - register insertion on ``clk``, slow
     - 409.7 to 607.8 ps
     - 412.2 to 586.8 ps
     - 415.1 to 582.4 ps
   * - SRAM skew, slow
     - 147.4 ps
     - 108.3 ps
     - 104.4 ps
   * - ``ring_clk`` slew, worst
     - 201.4 ps
     - 201.4 ps
     - 48.6 ps

Setting the tree builder's characterization slew to 50 ps
(``configure_cts_characterization -max_slew 50``) built the same tree as
cts-7a, buffer for buffer, so the builder's own slew target does not reach
the limit. A trial with ``-balance_levels`` and ``-distance_between_buffers
60`` stopped, because one SRAM then found no branch early enough.

cts-7b was measured after the global and detailed routing of cts-6
(``runs/groute.rst``, ``runs/droute.rst``) had started, and there was no time
left for a second tree, route and sign-off run. Both changes
are now in ``cts.tcl``, and the clock tree stage builds the cts-7b tree.
The register skew and insertion stay well over their limits in both trials,
since the gated branches and the ungated register tree that the builder
balances against them differ by about 100 ps.

Run cts-8: the stage with both changes
--------------------------------------

cts-8 ran the whole clock tree stage of the commit that adds both changes on
the place-6 database, with 6 threads, into a folder of its own. It builds the
cts-7b tree, then the reorder and the repairs:

.. code-block:: text

   flow: 2 SRAMs are clocked later than their targets        (by 1.1 and 5.6 ps)
   flow: 14930 scan inputs reconnected, 0 idle buffers removed
   worst slack max -102.24        (before repair)
   worst slack min -99.21
   [INFO RSZ-0046] Found 2645 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5229 hold buffers.
   worst slack max 0.41           (after repair)
   tns max 0.00
   worst slack min -0.19

The layout check on its database gives the cts-7b clock figures above (the
repairs do not touch the tree): worst clock-pin slew 105.2 ps at the typical
corner with 32 pins over 60 ps, register skew 167.3 ps and insertion up to
582.4 ps at the slow corner, SRAM skew 104.4 ps, and ``ring_clk`` within every
limit. Against cts-6 it needs 757 fewer hold buffers. Utilization of the netlist
is 49.92% and SLVT 6.03% of 107,646 cells. cts-8's database was not routed.
