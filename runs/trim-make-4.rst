Run trim-make-4: the trimmed revision built by make on the RTL of 8f0a1fe
=======================================================================

Input: the base revision's synthesized netlist and clock tree database of
``make-4`` (RTL 8f0a1fe, flow de65f60). Commands: ``make grepair
FLOW_REVISION=trim FLOW_BASE_BUILT=1`` (2026-12-28, beside ``make-4``),
then ``make finish revision-views FLOW_REVISION=trim FLOW_BASE_BUILT=1``
(2026-12-29), both at ``FLOW_THREADS=8`` and ``nice 10``; the detailed
route and the routed ECO rounds took turns with the base's through the
route lock. Stage logs: ``build/trim/*.log``, ``build/logs/trim-grepair-3.log``
and ``trim-finish-1.log``.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - floorplan, power grid
     - 3 min
     - strip 11.904 um (248 M4 pitches), 56.02% over the core less the
       strip; core 496.044 x 96.390 um (357 rows), 56.16%; die 500.364 x
       100.956 um
   * - placement
     - 33 min
     - chains in the base's order (15 of 1,304 or 1,299 flops on clk, 368
       on ring_clk); setup +20.0 ps on the estimate; 102,968 cells, 4.9%
       SLVT
   * - clock tree
     - 20 min
     - clk 365.8 to 395.9 ps at SS on the estimate after 902 pads; SRAMs
       258.8 to 297.1 ps; setup +0.74 ps, hold -0.50 ps after 1,263 hold
       buffers
   * - global routing
     - 42 min
     - 1,436,622 um; clk on global routes 360.8 to 407.5 ps before the
       pads, 393.3 to 425.1 ps after 1,468 pads; SRAMs 293.9 to 313.6 ps
   * - repairs on global routes
     - 26 min
     - routed again with M4 and M6 holding back 10% (1,369,670 um); setup
       -33.5 ps (TNS -264 ps), hold +4.6 ps; 1,563 hold buffers
   * - detailed routing
     - 93 min from the lock (route 80 min; 21.6 GB)
     - 0 violations after 7 passes; 1,161,573 um, 1,332,749 vias
   * - ECO round 1
     - 107 min to the routed database (whole route 77 min; 21.9 GB)
     - see below
   * - ECO round 2
     - 107 min (two routes of the changed nets, 34 and 31 min)
     - see below
   * - finishing stage, GDS and views
     - 22 min
     - 110,839 logic cells, 18 macros, 6,040 taps, 152,975 fill cells

The rounds, as ``eco.tcl`` printed them in ``trim-finish-1.log``:

.. code-block:: text

   round 1  routed setup slack -38.3 ps, hold slack -16.5 ps
            hold slack -27.6 ps with the input ports' 10 ps margin
            104 pins over their slew limit with scan_en held at 0 and free
            64 of 64 clk trunk cells to SLVT: latest register 432.5 ps before, 398.6 ps after
            clock_trunk_buffer_563 input slew 65.0 ps at SS, over 60.0 ps: to BUFx12_ASAP7_75t_SL
            with the trunk in SLVT setup slack -35.7 ps, hold slack -5.6 ps
            21 buffers split the loads of nets over their slew limit
            28 tree cells clock registers with setup misses; 5 delay pads
              (the rest had no room under the insertion bound)
            repair_design: 180 buffers in 208 nets, 2 resized
            repair_timing: 5 buffers, 19 cells to a faster Vt; 272 hold buffers
            542 new, resized or moved cells; whole route: 0 violations
            after the ECO setup slack -7.6 ps, hold slack 2.5 ps; 70 slew pins
   round 2  routed setup slack -7.6 ps, hold slack 2.5 ps
            hold slack 2.5 ps with the input ports' 10 ps margin
            70 pins over their slew limit with scan_en held at 0 and free
            0 of 64 clk trunk cells to SLVT: latest register 399.6 ps
            13 buffers split the loads of nets over their slew limit
            3 tree cells clock registers with setup misses; 2 delay pads
            repair_design: 37 buffers in 83 nets
            repair_timing: 2 cells resized; 55 hold buffers
            109 new, resized or moved cells; 199 nets routed again
            route of the changed nets: 4 violations on 8 nets; the 4 nets
              without a clean wire routed again with the 203 changed nets:
              0 violations
            after the ECO setup slack 2.8 ps, hold slack 3.3 ps; 0 slew pins

Both rounds, and the second route of round 2, are steps of the scripted
ECO stages (``flow/scripts/eco.tcl`` and ``eco_route.tcl``); nothing was
edited by hand in this run. The first round's miss on the detailed route
was slew on long nets of many loads and a clock trunk buffer over the
clock-pin slew limit, as on the base revision's ``make-4``; ``ack0_ready``
was the worst endpoint before ``repair_timing`` (-39.7 ps).

Hold buffers in all: 1,263 in the tree stage, 1,563 on global routes, 272
and 55 in the routed ECO rounds: 3,153, against 1,687 in the base
revision's ``make-4``; the cause of the difference (1,466 buffers, most
of them in the tree and global-route stages) was not analysed in this run;
``hold-buffers-3`` traces it to scan links across clock nets.

Pictures: ``runs/trim-place.png`` (placement) and ``runs/trim-final.png``
(final database), both scaled by ``make picture FLOW_REVISION=trim``.
