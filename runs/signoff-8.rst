Run signoff-8: the whole sign-off run of make-1
===============================================

The base layout of ``make-1`` (``runs/make-1.rst``: the flow of 40a2cf4 from
an empty build folder, through both routed ECO rounds and the finishing
stage), judged by ``signoff run signoff/ganymede_pto.toml -j 5 -D
layout=build/flow --out build/signoff/full --record``: 45 min 36 s, 12.1 GB
at peak, beside the trimmed revision's detailed route. Its figures are the
``ganymede_pto`` rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 480 s
           fail slew/func/FF: 13 pins over; worst g_bank[1].u_port.link_low[4]$_DFF_P_/SE 0.3381 ns (at most 0.32), wire14717/A 0.3381 ns (at most 0.32) [open: ...]
           fail slew/shift/FF: 13 pins over; worst g_bank[1].u_port.link_low[4]$_DFF_P_/SE 0.3381 ns (at most 0.32), wire14717/A 0.3381 ns (at most 0.32) [open: ...]
   FAIL  slack        34 of 36 items passed, 491 s
           fail hold/func/FF: -0.000684 ns (at least 0), ack0_data[38] to u_intake0.port_data[38]$_DFFE_PP_/D; 2 of 42147 endpoints miss, by 0.001243 ns in all
           fail hold/shift/FF: -0.000684 ns (at least 0), ack0_data[38] to u_intake0.port_data[38]$_DFFE_PP_/D; 2 of 42147 endpoints miss, by 0.001243 ns in all
   FAIL  routing      6 of 7 items passed, 1845 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row ganymede_pto:routing:rules/Corner_Spacing/M3: remove the row
   SIGNOFF FAIL ganymede_pto (not signed off): 25 passed; failed: routing, slack; open: electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, placement, design, grid,
equiv, crossings, lvs, parasitics, corners, coverage, bench, power (87.5
mW), macros, exceptions, constrained, clocks (port skew and clock-pin slew),
sdc, ir, rtl, gatesim, drc (on 123 of 612 windows, as the tool draws them),
mutants and goals. Setup is met at every corner in both modes (+0.65 ps).

.. list-table::
   :header-rows: 1

   * - class
     - signoff-7 (eco-12)
     - signoff-8 (make-1)
   * - setup
     - +0.85 ps
     - +0.65 ps
   * - hold
     - +1.5 ps
     - -0.68 ps at FF, 2 input-port endpoints
   * - slew
     - 27 pins at SS, TT and FF, up to 0.398 ns
     - 13 pins at FF, up to 0.338 ns
   * - routing rules
     - 1 M3 corner spacing
     - none; the check failed only on that layout's pending row
   * - layout figures (own check)
     - fail: insertion up to 424.4 ps, one trunk input at 64.1 ps
     - pass: insertion 338.6 to 379.0 ps, skew 40.3 ps, SRAM skew 29.0 ps
   * - checks passed
     - 26
     - 25

Causes, read from the flow's own extraction of make-1's ``9_eco.odb`` in
scratch sessions:

* Routing: the pending row written for eco-12's corner spacing was read at
  the start of the run and had nothing under it here; the row was taken
  out during the run. Every rule of the check passed on this layout.
* Hold: the port budgets count from the register nearest the mean clock
  arrival (the SDC's ``at_mean_arrival``). The routed ECO read the SDC
  before the extracted parasitics, so its reference register was picked on
  the routes of no wire, and it gave the input ports no more margin than the
  registers. Picking the reference again on the extracted routes gives the
  flow -0.26 ps on the same path (``ack0_data[38]``), where its ECO had read
  +4.2 ps. The ECO now picks it there and repairs the inputs with the 10 ps
  margin that the repairs on global routes give them (b2383c1).
* Slew: the 13 pins hang on the last of a chain of six BUFx24 buffers of the
  scan enable, each driving 53 to 77 loads; the last, ``wire14718``, leaves
  its output at 25 ps and drives 56 SE pins (62.6 fF of pins, 11 fF of
  wire) over 32 um, and the far pins see 338 ps through the routed wire's
  resistance. The first ECO round had split such nets on their routed
  slews; the whole route of the second round, which it ran because its
  route of the changed nets stopped on DRT-1231, moved this net over the
  limit again.
