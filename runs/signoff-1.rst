Run signoff-1: first whole sign-off run on the routed GDS
=========================================================

``signoff run signoff/ganymede_pto.toml -j 7 --record -D layout=build/flowdr``
on the tree of commit 51ceb3d, started at 21:59 and ended after about 64
minutes, beside the routed ECO stage. It judged the routed design of
``droute-2`` finished directly, without the routed ECO:

.. code-block:: text

   make build/flowdr/final.gds FLOW_BUILD=build/flowdr FLOW_ROUTED=build/flow/7_droute.odb FLOW_THREADS=4

Both modes (``func``, ``shift``) were timed at SS, TT and FF with the tool's
own extraction. The tool's lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  placement    4 of 4 items passed, 85 s
   FAIL  structure    4 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 195 s
   FAIL  crossings    2 of 3 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 653 s
   FAIL  electrical   7 of 13 items passed, 715 s
   PASS  parasitics   3 of 3 items passed, 719 s
   FAIL  slack        29 of 36 items passed, 725 s
   PASS  corners      11 of 11 items passed, 725 s
   PASS  macros       11 of 11 items passed, 899 s
   PASS  power        4 of 4 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1792 s
   PASS  exceptions   3 of 3 items passed, 2359 s
   PASS  constrained  19 of 19 items passed, 2360 s
   FAIL  clocks       12 of 16 items passed, 2360 s
   PASS  sdc          23 of 23 items passed, 2361 s
   PASS  gatesim      24 of 24 items passed, 2730 s
   FAIL  rtl          4 of 6 items passed, 3155 s
   FAIL  routing      5 of 6 items passed, 3468 s
   PASS  drc          3 of 3 items passed, 3775 s
   PASS  mutants      2 of 2 items passed, 3832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ganymede_pto (not signed off): 21 passed; failed: rtl, structure, crossings, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures: 99,934 synthesized cells (92,760 without buffers and ties),
115,294 placed cells, core 496.0 x 106.4 um, 53.7% utilization with taps,
1,098,800 um of wire, 84.1 mW at TT on the workload run (66.0 mW of it in
the SRAMs' stated power), IR drop 1.57% on VDD and 1.54% on VSS with ideal
supplies on the M9 pins. LVS traced 115,784 nets with no open or short. The
DRC deck ran on 123 of the die's 612 windows with no violation. The figures
went to ``runs/signoff.csv``.

Misses by class
---------------

Clock tree (slack setup, clocks). Setup misses by 165.4 ps at SS in ``func``
at 322 endpoints, worst from ``u_cmd.conn_q[0]`` to
``u_cmd.answer_data_q[33]``:

.. code-block:: text

     0.5914 ^ wire14427/Y (BUFx6f_ASAP7_75t_SL)
     0.6010 ^ u_cmd.conn_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     1.8121   data arrival time
     1.6868 ^ u_cmd.answer_data_q[33]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.1654   slack (VIOLATED)

The data path takes 1.21 ns of the 1.25 ns period. The launching flop's
clock passes a clock gate and a five-level subtree below it and arrives at
601 ps, the capturing flop's at 437 ps. The tree builder balanced gated
against ungated branches only coarsely: register skew is 242.4 ps at SS in
the layout check, clock-pin slew reaches 144.2 ps at TT (107 pins over
60 ps), and four port registers of the expiry collector lie up to 89.4 ps
from their edge's mean arrival, against 62.5 ps. This class needs the
clock tree of the plan, with trunks, gated branches balanced to the
ungated ones, and a new layout.

Hold (slack hold). -53.7 ps at SS and -43.3 ps at FF, from ``scan_in[0]``
into the first flop of a chain, and 222 endpoints at FF, the same in both
modes. The routed ECO stage repairs hold on the routed parasitics; its
result was not yet judged.

Tie fanout (electrical). One ``TIELOx1`` from synthesis drives 66 pins
across the die (the wheel SRAMs' unused data bits, eight bank SRAM pins and
the 26 constant response bits), with a slew of 4.8 ns at 162 pins in all.
The routed ECO stage now gives every tied pin its own tie cell.

Routing. One M4 corner spacing violation at (204.38, 82.12) um between
``_037007_`` and ``net14298``, which the detailed router did not report.

Register correspondence (rtl). 3,100 of 19,806 registers and 112 of 1,274
macro inputs differ from the RTL. Synthesis merged the per-bank copies of
the ring configuration (``g_bank[*].init_rtt_q``, ``gran_q``) and left 99
wheel registers without names (``_174061_`` and on), so 2,854 RTL
registers have no partner, and the proofs of the cones that read them fail.
The final netlist is proved equal to the synthesized one (equiv), and the
bench passes on both netlists from random starts (gatesim). Keeping the
register names in synthesis needs a new netlist and layout; this was not
done and the failure was not shown to be only a matching problem.

Configuration (structure, crossings). The 26 constant response bits and 32
unread input bits are the context bits that the interface description
reserves as zero and the ``time_us`` bits above ``now_tick``; the register
ring's request and acknowledge toggles and holding registers had no
``[[crossing]]`` entry. Both are now listed in the configuration, and a run
of the two checks alone on the same layout (``--only structure,crossings``)
passes with the configuration of commit fe6cc1e: structure 7 of 7 items,
crossings 6 of 6.

Own checks on the same database
-------------------------------

``make own-checks CHECKS_DB=build/flowdr/final.odb``: the scan shift passes
on all 16 chains (15 of 1,273 to 1,281 flops on ``clk``, one of 368 on
``ring_clk``), the four-state reset check passes on its six control
outputs, and the layout check fails on nine figures (skew, insertion and
clock-pin slew above; utilization 49.92% of the netlist and 5.76% SLVT
pass).
