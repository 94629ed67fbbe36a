Run signoff-9: the whole sign-off run of eco-16
===============================================

The layout of ``eco-16`` (``runs/eco-16.rst``: the second ECO round of
b2383c1, run by hand on make-1's first round), judged by ``signoff run
signoff/ganymede_pto.toml -j 5 -D layout=<eco-16's folder> --out ...
--record``: 41 min 40 s, 14.7 GB at peak. The pending row of slew was taken
out before the run, since the flow's count on eco-16 was 0. Its figures are
the ``ganymede_pto`` rows of ``runs/signoff.csv``.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 372 s
           fail opens: 2 of 110115 nets open: _001672_ (_099588_/A on M1 at 37.989 51.066 um does not reach _099550_/A), _001680_ (_099598_/A on M1 at 35.127 51.606 um does not reach _099555_/A)
   FAIL  parasitics   0 of 3 items passed, 622 s
           fail SS: 2 of 110043 loaded nets have no or partial parasitics (unrouted or open?): _001672_, _001680_
   PASS  electrical   13 of 13 items passed, 623 s
   FAIL  slack        31 of 36 items passed, 624 s
           fail setup/func/SS: -0.000352 ns (at least 0), g_bank[6].u_queue.free_count[1]$_SDFF_PP0_/QN to g_bank[1].u_queue.g_body[0].u_entry_gate.u_cell/ENA; 1 of 42155 endpoints miss
           fail hold/func/FF: -0.011538 ns (at least 0), g_bank[0].u_queue.head_data[33]$_DFF_P_/QN to g_bank[0].u_lane.ev23[33]$_DFF_P_/D; 2 of 42147 endpoints miss
           (hold at TT and in the shift mode: the same two paths)
   FAIL  routing      5 of 6 items passed, 1063 s
           fail opens: 2 of 110113 signal nets open: _001672_, _001680_
   SIGNOFF FAIL ganymede_pto (not signed off): 24 passed; failed: routing, lvs, parasitics, slack;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them electrical (no pin over the slew limit
at any corner, where make-1 had 13), clocks, DRC, IR drop, rtl, gatesim and
mutants. No input port misses hold (make-1: -0.68 ps at ``ack0_data[38]``).

.. list-table::
   :header-rows: 1

   * - class
     - signoff-8 (make-1)
     - signoff-9 (eco-16)
   * - setup
     - +0.65 ps
     - -0.35 ps at one queue entry gate's enable
   * - hold
     - -0.68 ps at 2 input ports
     - -11.5 ps on the 2 paths through the open nets; inputs met
   * - slew
     - 13 pins at FF
     - 0
   * - opens
     - 0
     - 2 (the nets the route left without wires)
   * - checks passed
     - 25
     - 24

The two open nets are the ones that the flow's own wire check
(``flow/scripts/wire_check.tcl``, 6d96008) finds in eco-16's database; the
hold misses are their loads, timed over no wire. The setup miss is the
entry gate beside the clone that the round's clock pad served; the ECO's
setup repair now aims 5 ps above zero (def510d).
