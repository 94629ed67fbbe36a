Runs cts-13 and cts-14: an H-tree trunk along both bands (trial, not adopted)
=============================================================================

Both runs start from the placement of place-9 (RTL of 0f10588) with a trial
version of ``flow/scripts/cts.tcl`` on top of a52d2c8, at 4 threads. The
trial replaced the halving of the trunk levels of ``clk`` by a fixed H-tree
as the plan draws it: eight taps along the centre line of each band of
logic (north and south of the SRAM row), fed through equal wires from
buffers at the eighths, the quarters and the band's middle, and a centre
buffer in the gap between the wheel SRAMs that feeds both bands. Each branch
buffer went to its nearest tap, with at most eight on one tap buffer. The
levels below the trunk (clusters, gates and their clones, branches), the
SRAM branches and the pads stayed as committed. ring_clk kept the halving
tree. The trial script was not committed, since its result below is worse
than the committed tree on global routes.

cts-13 kept the root buffer at the clock pin, one stage above the centre
buffer. cts-14 put the root at the centre, driving the four quarter buffers,
and limited the branch groups of ``clk`` to 60 um.

.. code-block:: text

   cts-13   flow: H-tree with 37 tap buffers for 243 branches and 14 buffers above them
            flow: clk round 1, 19532 registers clocked from 352.7 to 416.7 ps
            flow: clk round 4, 19532 registers clocked from 390.5 to 418.9 ps
   cts-14   flow: H-tree with 37 tap buffers for 243 branches and 12 buffers above them
            flow: 5 SRAMs are clocked later than their targets
            flow: clk round 1, 19532 registers clocked from 331.7 to 399.7 ps
            flow: clk round 4, 19532 registers clocked from 374.1 to 402.5 ps
            [INFO RSZ-0032] Inserted 599 hold buffers.
            worst slack max 0.19
            worst slack min -0.00

The latest register of cts-13 is ten stages from the port, each of 38 to 51
ps at the slow corner on the M5 estimate: root 34 ps, centre 39, band 38,
two repeaters on the 124 um wire to the quarter 26 and 39, quarter 44,
eighth 48, tap 41, branch 51, clock gate 46. Moving the root to the centre
saved 16 ps (cts-14), and the insertion stayed at about 400 ps, as with the
committed tree (cts-12: 378.8 to 406.4 ps). The balanced H-tree leaves fewer
early nets near the SRAMs, so five SRAMs stayed later than their targets
(one in cts-12).

cts-14 was taken through global routing (groute.tcl of a52d2c8, overflow 0,
1,352,289 um) and the two repair rounds of grepair.tcl:

.. list-table::
   :header-rows: 1

   * - figure on global-route parasitics
     - grepair-6/7 (committed tree of cts-12)
     - cts-14 chain (H-tree)
   * - setup before the repairs
     - -112.0 ps
     - -174.5 ps
   * - setup, TNS after two rounds
     - -42.4 ps, -2,063 ps
     - -87.9 ps, -26,825 ps
   * - hold after two rounds
     - +5.0 ps
     - +4.5 ps

The worst path of the cts-14 chain has 88 ps of clock skew between two
quarter branches of the north band: on the global routes the two repeaters
of one 124 um quarter wire take 89.7 and 81.9 ps, against 39 and 44 ps on
the estimate, while the other quarter's wire, padded, took 44, 28 and 50 ps.
As with the trunk net of cts-12 (``runs/route-4.rst``), long clock wires
come out about twice as slow on their global routes as on the M5 estimate
that the pads balance against, and an H-tree has more long wires, not fewer.
The tree has to be balanced on the clock nets' routes; the shape of the
trunk alone does not remove the skew.

cts-15: repeaters at most 50 um apart (trial, not adopted)
----------------------------------------------------------

The committed script of a52d2c8 with one change, ``repair_clock_nets
-max_wire_length 50`` in place of 90, on the placement of place-9, then
global routing with the committed ``groute.tcl``; figures from a scratch
script that times every ``clk`` register's clock pin at SS, on the M5
estimate after the tree stage and on the global routes:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - cts-12 (90 um, committed)
     - cts-15 (50 um)
   * - clk registers, M5 estimate
     - 379.9 to 406.4 ps
     - 446.4 to 477.7 ps
   * - clk registers, global routes
     - 411.5 to 513.1 ps (101.6 ps)
     - 472.0 to 578.9 ps (107.0 ps)
   * - worst clock input slew, global routes
     - 236.7 ps at ``clock_trunk_buffer_608/A``
     - 96.5 ps at a repeater's input
   * - clock inputs over 60 ps, global routes
     - 475
     - 436

Shorter wires take the worst slew from 237 to 97 ps, and cost 60 ps of
insertion and no skew: about 100 ps of skew appears between the estimate
and the global routes either way. The pads have to be placed against the
clock nets' routes.
