Run make-4: the base revision built by make on the RTL of 8f0a1fe
================================================================

Input: the RTL frozen at 8f0a1fe and the flow as it stands since de65f60
(the commits after it change no flow script, SDC or configuration file;
each stage's checksum file says so). ``make cts``, then ``make finish
revision-views``, ``FLOW_REVISION=base FLOW_THREADS=8``, in the build
folder that held the layouts of the previous RTL: every stage from synthesis
on ran again, since the RTL's checksums changed. The trimmed revision's
stages up to global routing ran beside it (``trim-make-4``). Stage logs:
``build/flow/*.log`` and ``build/logs/base-cts-3.log``,
``base-finish-3.log`` and ``base-finish-4.log``.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 6 min
     - 103,669 cells (19,923 flops, 259 clock gates)
   * - floorplan, power grid
     - 4 min
     - cell area 15,441.6 um2 with scan flops; core 496.044 x 108.540 um,
       49.9%
   * - placement
     - 30 min
     - setup +45.0 ps on the estimate; 102,906 cells, 19,923 scan flops,
       4.9% SLVT; the floorplan check passes
   * - clock tree
     - 18 min
     - clk 360.6 to 391.2 ps at SS on the estimate after 947 pads; SRAMs
       262.1 to 311.7 ps; setup +0.05 ps, hold -0.15 ps after 865 hold
       buffers
   * - global routing
     - 31 min
     - 1,319,686 um; clk on global routes 354.2 to 398.5 ps before the
       pads, 380.4 to 410.3 ps after 1,028 pads; SRAMs 284.5 to 307.0 ps
   * - repairs on global routes
     - 16 min
     - setup -37.1 ps (TNS -602 ps), hold +5.0 ps; 333 slew buffers, 715
       hold buffers
   * - detailed routing
     - 70 min (route 61 min; 22.6 GB)
     - 0 violations after 7 passes; 1,092,502 um, 1,250,361 vias
   * - ECO round 1
     - 73 min to the routed database (whole route 53 min; 22.2 GB)
     - see below
   * - ECO round 2
     - 11 min
     - see below
   * - finishing stage, GDS and views
     - 15 min
     -

The first ECO round's route wrote its database (``8_eco_routed.odb``,
02:01) and the working session then ended, before the round renamed it to
``8_eco.odb`` and timed it. That rename, the round's next step in
``eco.tcl``, was made by hand, and the round's own timing report after the
route was not written; the second round's extraction of that database gives
the figures of the round 1 column below. ``make`` then found every earlier
stage's checksum unchanged and ran the second round, the finishing stage and
the views.

.. code-block:: text

   round 1  routed setup slack -33.5 ps, hold slack -7.8 ps
            hold slack -24.5 ps with the input ports' 10 ps margin
            82 pins over their slew limit with scan_en free
            64 of 64 clk trunk cells to SLVT: latest register 410.5 ps before, 374.5 ps after
            with the trunk in SLVT setup slack -35.0 ps, hold slack -11.0 ps
            16 buffers split the loads of nets over their slew limit
            1 delay pad ahead of g_bank[5].u_queue.g_body[4].u_entry_gate.u_cell_clone_480
              (15 registers, worst setup -0.9 ps)
            repair_design: 55 buffers in 92 nets; 1 setup buffer; 107 hold buffers
            207 new, resized or moved cells; whole route: 0 violations
   round 2  routed setup slack 14.0 ps, hold slack 3.1 ps
            hold slack 3.1 ps with the input ports' 10 ps margin
            0 pins over their slew limit with scan_en held at 0 and free
            latest clk register at 383.3 ps, within 390.0 ps; the trunk keeps its cells
            nothing to repair: the database is written unchanged
            after the ECO setup slack 14.0 ps, hold slack 3.1 ps

The setup miss on the detailed route came from slew on long nets of many
loads, which the first round's slew splits and ``repair_design`` took
apart. Timed in a scratch session on each database with the extraction
that the next round made (not a flow stage), the worst endpoint,
``g_bank[3].u_queue.g_body[0].entry[15]`` (from ``u_intake1.skid0_data[1]``),
read -33.5 ps on ``7_droute.odb``: its path crossed ``wire17056``, a BUFx24
driving 74 loads on 79.2 fF, after which a NAND2 took 199 ps at 77.8 ps of
input slew. On ``8_eco.odb`` that net drives 22 loads on 27.4 fF, the NAND2
takes 28 ps, and the endpoint has +93.5 ps.

Hold buffers in all: 865 in the tree stage, 715 on global routes, 107 in
the routed ECO rounds: 1,687, against 1,456 in ``eco-20`` on the previous
RTL.

Pictures: ``runs/place.png`` (placement) and ``runs/final.png`` (final
database), both scaled by ``make picture``.
