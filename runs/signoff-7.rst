Run signoff-7: the first whole sign-off run of eco-12
======================================================

The base layout of eco-12 (``runs/cts-15.rst``: droute-6 with its routed
ECO, every net routed again, 0 violations by the router's count) through the
finishing stage and the GDS commands of ``flow/finish.mk``, then
``signoff run signoff/ganymede_pto.toml -j 5 -D layout=<eco-12's folder>
--out ... --record``: 1 h 36 min 52 s, 14.3 GB at peak, beside a detailed
route of the trimmed revision. Its figures are the ``ganymede_pto`` rows of
``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1221 s
           fail slew/func/SS: 27 pins over; worst place11746/A 0.3982 ns (at most 0.32), g_bank[3].u_lane.u_stage4_gate.u_cell/SE 0.3874 ns (at most 0.32)
           fail slew/func/TT: 27 pins over; worst place11746/A 0.3923 ns (at most 0.32), g_bank[3].u_lane.u_stage4_gate.u_cell/SE 0.3902 ns (at most 0.32)
           fail slew/func/FF: 27 pins over; worst g_bank[3].u_lane.u_stage4_gate.u_cell/SE 0.3993 ns (at most 0.32), g_bank[3].u_lane.u_stage2_gate.u_cell/SE 0.3992 ns (at most 0.32)
           (shift: the same figures)
   PASS  slack        36 of 36 items passed, 1236 s
   PASS  clocks       16 of 16 items passed, 3021 s
   FAIL  routing      5 of 6 items passed, 4675 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _012053_ and net14939 at 321.471 85.519 um
   PASS  drc          3 of 3 items passed, 5649 s
   SIGNOFF FAIL ganymede_pto (not signed off): 26 passed; failed: routing; open: electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, placement, grid,
crossings, equiv, lvs, bench, parasitics, corners, slack (setup +0.85 ps,
hold +1.5 ps), coverage, macros, power (87.6 mW), ir, exceptions,
constrained, clocks, sdc, rtl, gatesim, drc, mutants and goals. The record
check is not applicable on a run that writes the record.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-5 (eco-11)
     - signoff-7 (eco-12)
   * - setup, func SS
     - -1.4 ps, 1 endpoint
     - met, +0.85 ps
   * - hold, worst corner
     - met
     - met, +1.5 ps
   * - slew
     - 88 pins at SS, up to 0.367 ns
     - 27 pins at SS, up to 0.398 ns (0.399 ns at FF)
   * - routing rules
     - passed
     - 1 M3 corner spacing
   * - checks passed
     - 27
     - 26

Causes, read from the flow's own extraction of eco-12 (2 threads):

* The 27 slew pins sit on four nets that the ECO's slew repair had judged
  on estimated wires: the scan enable's nets to bank 3's and bank 7's lane
  clock gates (fanout 31 and 39 from a BUFx24, the gates 35 to 75 um from
  the driver; 33 fF and 9.6 kOhm of extracted wire on the first) and two
  nets of placement repair buffers that run 150 um along the SRAM row
  (BUFx16f at x = 237 um, far load at x = 87 um). The flow now splits the
  loads of such nets on their routed slews (``flow/scripts/slew_split.tcl``).
* The corner spacing lies between two nets that the router's final count
  did not report; the sign-off check found it in every strip width that it
  tried. A whole-die check with the router's checker on the flow's side
  (``drt::check_drc``) took 6 min 45 s and 21.0 GB, and reported 641
  markers, most of them at places that the sign-off check does not count,
  so it is no filter for the flow. The second ECO round routes the two
  nets again from a list of the layout (``runs/eco-13-reroute.txt``, run
  ``eco-13``).
  That whole-die check, run beside the trimmed revision's detailed route,
  drove the machine out of memory, and the kernel stopped that route.
