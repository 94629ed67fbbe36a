Runs groute-1 and groute-2: global routing of cts-6
===================================================

groute-1 routed the cts-6 database with half of every layer's tracks held
back, as the platform does by default. After pin access the router kept
overflow, and each round of its extra iterations ended by taking the double
spacing off one more clock root net and starting again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 11/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__093706_

It had made no visible progress after 35 minutes and was stopped. A separate
global route of the same database, with the non-default rules taken off all
706 clock nets first and only two extra iterations, finished in under two
minutes and showed where the overflow lay:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              736523        349480           47.45%             5 /  0 / 2352
   M3             1006422        441893           43.91%             1 /  4 / 50
   M4              775323        426931           55.06%             5 /  0 / 3428
   M5              832477        290417           34.89%             1 /  3 / 79
   M6              603845        355492           58.87%             3 /  0 / 2530
   M7              609222         62386           10.24%             0 /  1 / 14
   Total          4563812       1926599           42.21%            15 /  8 / 8453

Of the overflow, 8,228 was horizontal and 121 vertical. Summed in 50 um by
10 um bins it lay in two columns, x = 150 to 200 um (banks 2 and 3) and
x = 300 to 350 um (banks 4 and 5), at every height of the macro row and the
north band. Those are the columns that every bus between the outer banks and
the wheel at the centre crosses, along the block, and placement put most of
the cells between x = 100 and 420 um. The vertical layers were lightly used
(M5 35%, M7 10%).

The stage now takes the non-default rules off the clock nets before it routes,
and holds back 30% instead of 50% on the horizontal layers M4 and M6. The same
two-iteration route then left 213 overflow:

.. code-block:: text

   M4             1043833        443943           42.53%             2 /  1 / 74
   M6              874459        400333           45.78%             3 /  0 / 96
   Total          5102936       1828095           35.82%             6 /  7 / 213

Not done: a routability-driven placement that would spread the cells into the
empty ends of the core, which would also relieve the two columns. It needs a
new placement and tree, and is the next step if detailed routing does not
close.

groute-2 (commit 370ab5b) removed the overflow completely in its extra
iterations, then read the timing on global-route parasitics and repaired it:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          5102936       1902013           37.27%             0 /  0 /  0
   worst slack max -318.83        (before repair)
   worst slack min -58.03
   [INFO RSZ-0094] Found 1923 endpoints with setup violations.
       final |  10 |  523 |  201 |  3 |  51 |  +0.1% |  0.065 | ...
   [INFO RSZ-0046] Found 2957 endpoints with hold violations.
        2200 |   0 |  418 |    0 |  +1.1% | -63.505 | -3048.384 | g_bank[2].u_lane.diff3[0]$_DFF_P_/SI

Setup read 320 ps worse on global-route parasitics than on the placement
estimates of cts-6, and the repair brought it back to +0.07 ps. Hold read
2,957 endpoints short, most of them scan inputs again, and its repair was much
slower than at the clock tree, about 2,200 steps in 45 minutes. The likely
cause is that each step also updates the incremental global route, which the
clock tree stage, 5,986 buffers in a few minutes, does not have open. One scan input, bank 2's
``diff3[0]``, stayed at -63.5 ps throughout. The run was still repairing hold
when the work stopped, so it wrote no database, and detailed routing, the
routed ECO, GDS and the full sign-off run have not been made. The next run
should repair hold before the incremental route is opened, as the clock tree
stage does, and find why that one scan input takes no buffer.

groute-3 and grepair-1 to grepair-2: repairs outside the router's loop
-----------------------------------------------------------------------

groute-3 (the stage as in commit 4ee6626, with the repairs moved after the
route as the platform's flow orders them) routed cts-6 again and reproduced
groute-2 exactly: zero overflow, 1,332,508 um of wire, setup -318.83 ps and
hold -58.03 ps on global-route parasitics. It wrote ``6_1_route.odb`` before
its repairs. Its hold repair was as slow as before. A stack trace of the
running process showed why: with global-route parasitics as the source, each
hold buffer makes the resizer route the design again::

   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairHold::makeHoldDelay(...)

It was stopped, and the stage was split in two. ``groute.tcl`` now ends with
``6_1_route.odb``; ``grepair.tcl`` loads it, times every net on its global
route, and then sets the source of new estimates to placement
(``est::set_parasitics_src placement``), so the routed nets, every clock net
among them, keep their global-route parasitics, and only the nets that a
repair creates or changes are estimated from placement. Setup repair then
took about 10 minutes and hold repair about 8.

grepair-1 opened the incremental route only after the repairs, and the saved
database had 2,061 new nets without a global route, which detailed routing
would have left open. ``check_global_routes`` (in ``setup.tcl``) now fails the
stage on any net of two or more pins without a route; it failed on that
database (``2061 nets have no global route``) and passes on
``6_1_route.odb``. grepair-2 opens the incremental route before the repairs:

.. code-block:: text

   worst slack max -318.83        (6_1_route.odb, before repair)
   worst slack min -58.03
   [INFO RSZ-0038] Inserted 105 buffers in 130 nets.          (slew)
       final |  5 | 411 | 132 | 1 | 23 | +0.0% | -3.831 | ... | _173966_/ENA
   [INFO RSZ-0046] Found 2962 endpoints with hold violations.
       final |  0 | 6057 |  0 | +1.6% |  5.003 |  0.000 | ...
   flow: every net has a global route
   worst slack max -269.79        (after the incremental route)
   tns max -35293.65
   worst slack min -18.83

After the incremental route, setup read -269.8 ps again, on the same path as
before the repair. Two gates on it take 242 and 280 ps at the slow corner on
global-route parasitics. One of them, ``_094044_``, drives a 2 um two-pin net
with 0.5 fF of wire; on placement estimates the worst path through the
second gate misses by 2.2 ps. A delay of
that size on such a net is not physical, so the global-route figures of
single nets are not trusted here: setup and hold are judged on the extracted
routed design, and the ECO stage repairs what remains there. The cause of the
large global-route delays was not found.

``6_1_route.odb`` in the build folder is groute-3's database, written by the
same commands that ``groute.tcl`` now holds; the stage's checksum file was
renewed for the split script without routing again.
