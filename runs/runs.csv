run,date,rtl commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
place-1,2026-12-24,4f59c70 (wheel still in progress),detailed placement,-65.7,-2343,not run,not run,not run,16952,108898,core 416 x 137 um; 8.0% SLVT
place-3,2026-12-25,648a28b,detailed placement,+8.7,0,not run,not run,not run,17229,114926,core 416 x 138 um (3.0:1); 6.0% SLVT; 50.8% utilization
function-1,2026-12-25,b58de7e,bench and mutants,,,,,,,,bench and coverage pass; mutant bench hangs with no mutant on
function-2,2026-12-25,c6d8445,bench and mutants,,,,,,,,bench and coverage pass; 24 of 30 mutants (all) caught; control part passes
place-4,2026-12-25,c6d8445,placement without timing-driven passes (CI mode),-530.5,-192901,not run,not run,not run,14934,103849,core 496 x 106 um (4.66:1); 52.0% after placement; 10.5% SLVT; timing-driven placement stopped unfinished at landing
place-5,2026-12-25,c6d8445 (tree f98eca3),detailed placement (timing-driven),+17.2,0,not run,not run,not run,14934,98776,core 496 x 106 um (4.66:1); 50.6% after placement; 6.0% SLVT
cts-1..3,2026-12-25,c6d8445 (tree f98eca3),clock tree on place-5 (pins off the die),-0.9,-0.9,-1.1,not run,not run,,,12862 hold buffers; SRAM branch rules changed; not routed because of the pins
place-6,2026-12-25,c6d8445 (tree c9d6382),detailed placement (timing-driven),+2.2,0,not run,not run,not run,14934,98804,pins on their tracks inside the die; 50.6% after placement; 6.0% SLVT
cts-6,2026-12-25,c6d8445 (tree c9d6382 + clock tree stage),clock tree and repair,+1.0,0,-0.6,not run,not run,,,5986 hold buffers; chains reordered by leaf net
function-3,2026-12-25,c6d8445 (tree 48c81e4),bench and mutants,,,,,,,,bench and coverage pass; 27 of 30 mutants (all) and 20 of 20 (control) caught
groute-1,2026-12-25,c6d8445 (tree 000e28f),global routing of cts-6 (stopped),,,,"8453 (diagnostic route, 2 iterations)",not run,,,stopped after 35 min of NDR retries; overflow on M2 M4 M6 between the outer banks and the centre
groute-2,2026-12-25,c6d8445 (tree 370ab5b),global routing of cts-6 (hold repair unfinished),+0.1,,-63.5 (repair unfinished),0,not run,,,setup -318.8 ps before repair; no database written
cts-7a,2026-12-25,c6d8445 (tree 4ee6626 + trial cts.tcl),clock tree trial: repeaters on SRAM branches (stopped after the SRAMs),,,,,,,,clock-pin slew 236 ps TT; 189 pins over 60 ps; register skew 174.6 ps SS; not in the flow
cts-7b,2026-12-25,c6d8445 (tree 4ee6626 + trial cts.tcl),clock tree trial: cts-7a and repair_clock_nets 60 um (stopped after the SRAMs),,,,,,,,clock-pin slew 105 ps TT; 32 pins over 60 ps; register skew 167.3 ps SS; not in the flow
groute-3,2026-12-25,c6d8445 (tree 4ee6626 + repairs after the route),global routing of cts-6 (repair stopped),-318.8,,-58.0,0,not run,,,route identical to groute-2; each hold buffer rerouted the design; wrote 6_1_route.odb
grepair-1,2026-12-25,c6d8445 (tree 47bd21f without the early incremental route),repairs on global-route parasitics,,,,,,,,2061 new nets left without a global route; check_global_routes fails on it
grepair-2,2026-12-25,c6d8445 (tree 47bd21f),repairs on global-route parasitics,-269.8,-35294,-18.8,0,not run,,114627,6057 hold buffers; setup -3.8 ps before the incremental route; single-net global-route delays not physical
droute-1,2026-12-25,c6d8445 (tree 47bd21f),fill and detailed routing of grepair-2 (12 threads; stopped in iteration 30),,,,,232 (iteration 29),,,no database written; all violations at the west pin edge of u_head2_sram; peak memory 46 GB of 47
cts-8,2026-12-25,c6d8445 (tree 47bd21f + cts.tcl of the next commit),clock tree and repair with SRAM repeaters and 60 um clock wires,+0.4,0,-0.2,not run,not run,,107646,5229 hold buffers; clock-pin slew 105 ps TT (32 pins over 60); register skew 167 ps SS; not routed
place-7,2026-12-25,c6d8445 (tree 552601a),detailed placement (timing-driven),+30.0,0,not run,not run,not run,,98809,wheel SRAMs on the M4 track grid; 50.6% after placement; 5.9% SLVT
cts-9,2026-12-25,c6d8445 (tree 552601a),clock tree and repair,-7.1,-23.7,-0.8,not run,not run,,109116,6706 hold buffers; placement estimates: register skew 243.5 ps SS; insertion 437-680 ps SS; clock-pin slew 77.9 ps TT (45 pins over 60)
groute-4,2026-12-25,c6d8445 (tree 552601a),global routing of cts-9,,,,0,not run,,,1347389 um; 9 min 56 s
grepair-3,2026-12-25,c6d8445 (tree 552601a),repairs on global-route parasitics,-191.0,-21997,-29.5,0,not run,,115294,5958 hold buffers and 111 setup buffers; setup +5 ps before the incremental route
function-4,2026-12-25,c6d8445 (tree e920d3b + bench change),bench and mutants,,,,,,,,bench and coverage pass (100% lines and branches); 27 of 30 mutants (all) and 20 of 20 (control) caught; survivors 3 25 30 analysed and not killed
droute-2,2026-12-25,c6d8445 (tree 552601a),fill and detailed routing of grepair-3 (8 threads),,,,,0 (iteration 7),,,1098775 um; 2 h 31 min; violations 36406 4355 2903 48 11 7 7 0 in iterations 0 to 7; peak memory 44.9 GB
signoff-1,2026-12-25,c6d8445 (tree 51ceb3d; layout droute-2 finished without the ECO),whole sign-off run in both modes,-165.4,-14850,-53.7,0,1 (M4 corner spacing),16730,115294,SIGNOFF FAIL: 21 passed; rtl structure crossings routing slack clocks electrical failed; DRC and LVS pass; IR 1.57%; 84.1 mW
eco-5,2026-12-25,c6d8445 (tree fe6cc1e),routed ECO: tie fanout and hold repair (stopped),-165.4 (before),,-26.0 (before),,1682252 at 30% of iteration 0,,,66 tie cells and 19 hold buffers; detailed route stopped; no database written
trim-place-1,2026-12-26,c6d8445 (tree 2868c92),placement without timing-driven passes (CI mode) of the trimmed revision,-663.9,-499660,not run,not run,not run,14934,104298,core 496 x 94.77 um (351 rows); strip 11.568 um; 58.6% after placement; 10.4% SLVT; pins match the base (pins-1)
function-5,2026-12-26,8e46041,bench and mutants,,,,,,,,bench and coverage pass (100% lines and branches); 28 of 30 mutants (all) and 20 of 20 (control) caught; survivors 3 and 29
tests-1,2026-12-26,c6d8445 (tree 01d9556),bench,,,,,,,,bench: resume and pending fail as listed misses (sweep does not resume; PENDING_SETS saturates); other runs pass; mutant 30 caught by the crowd sweep budget by hand; 1.274 ACK/cycle at four banks
function-6,2026-12-26,0f10588 (tree 86d0e5b),bench coverage and mutants of make ci,,,,,,,,bench 16 of 16; 100% lines and branches; 30 of 30 mutants (all) and 20 of 20 (control); crowded slot swept in 15646 cycles against 18004
place-8,2026-12-26,27e1cfd (clock gates without the later fixes),timing-driven placement with the density from the rows,-4.1,-4.1,not run,not run,not run,,102554,density 0.493; 4.9% SLVT; cells spread over the whole core; bank 7's port 12 um west of its tile (floorplan check fails on it)
place-9,2026-12-26,0f10588 (tree 86d0e5b),timing-driven placement with the SRAM read registers beside their pins,+21.1,0,not run,not run,not run,15832,103157,core 496.0 x 108.5 um (4.57:1); density 0.492; 50.6% placed; 5.1% SLVT; 67 tie cells of one pin; floorplan check passes (every bank's lane and port on its own SRAM pair)
cts-11,2026-12-26,0f10588 (tree 884e546),own clock tree and repair,+0.40,0,-0.12,not run,not run,,106726,clk registers 392 to 421 ps at SS on the placement estimate; 259 gates and 880 clones; 1176 pads; 764 hold buffers
groute-5,2026-12-26,0f10588 (tree 884e546),global routing,,,,0,not run,,,1350561 um; 4 min 17 s
grepair-4,2026-12-26,0f10588 (tree 884e546),repairs on global-route parasitics,-89.4,-8888,+0.65,0,not run,,109732,2867 hold buffers (3631 in all); worst path u_cmd.conn_q[1] to u_cmd.answer_data_q[29] with 56 ps of clock skew on global-route parasitics
cts-12,2026-12-26,0f10588 (tree 0e6342d),own clock tree with the root at the pin and one balance; script run on a copy of place-9,-0.93,-0.93,+0.01,not run,not run,,106494,clk registers 378.8 to 406.4 ps at SS on the placement estimate; 814 pads; 887 hold buffers
groute-6,2026-12-26,0f10588 (tree 0e6342d),global routing of cts-12,,,,0,not run,,,1352116 um
grepair-5,2026-12-26,0f10588 (tree 0e6342d),repairs on global-route parasitics of groute-6,-183.8,-2765,-25.8,0,not run,,,3287 hold buffers; worst path u_cmd.conn_q[1] to u_cmd.answer_data_q[42] with 1349 ps of data delay and 64 ps of clock skew
formal-1,2026-12-26,def37b5,proof of the command unit's answer multicycle path (make formal),,,,,,,,sby k-induction PASS on the RTL; FAIL on the copy whose answer gate also opens in the check state
grepair-6,2026-12-26,0f10588 (tree def37b5 with the grepair script of 2044c9c),repairs on global-route parasitics of groute-6 with the answer path at two periods,-37.1,-2717,-25.8,0,not run,,,3287 hold buffers; worst path u_cmd.conn_q[2] to bank 0's queue entries with 99 ps of clock skew; detailed routing started on it and stopped in its set-up phase
grepair-7,2026-12-26,0f10588 (tree 3c7fd7f),repairs on global-route parasitics of groute-6 in two rounds,-42.4,-2063,+5.0,0,not run,,,3317 hold buffers in the stage; worst path u_cmd.conn_q[2] to bank 0's queue entries
droute-3,2026-12-26,0f10588 (tree 3c7fd7f),fill and detailed routing of grepair-7 (8 threads),,,,,0 (iteration 5),,,1125540 um; 1240313 vias; 1 h 15 min; violations 18839 2438 1168 53 3 0 in iterations 0 to 5; peak memory 22.9 GB
signoff-2,2026-12-26,0f10588 (tree a52d2c8; layout droute-3 finished without the ECO),whole sign-off run in both modes,-3.8,-29,-4.3,0,0,16511,109971,SIGNOFF FAIL: 22 passed; rtl structure routing clocks record failed (stale pending rows and configuration); slack and electrical open; DRC and LVS pass; IR 1.58%; 86.1 mW; own checks: scan shift and reset pass; layout figures fail (clk skew 92.3 ps; insertion 488.9 ps)
eco-6,2026-12-26,0f10588 (tree 07524e8 with the ECO script later committed as 9e59f47 less its guide step),routed ECO on droute-3: slew of the scan enable's nets; setup and hold with scan_en free (stopped),-3.8 (before),,-6.3 (before),,1563919 at 30% of iteration 0,,,33 buffers on 42 nets; 98 hold buffers; with plain fill alone out none of 131 new cells legalized; with all fill out the route re-routed every net (940033 wires in track assignment); stopped
eco-7,2026-12-26,0f10588 (tree 9e59f47),routed ECO on droute-3 routing only the changed nets (stopped),-3.8 (before),,-6.3 (before),,1563853 at 30% of iteration 0,,,guides taken off 111222 nets; 5908 wires in track assignment; 26.6 GB at 30%; stopped; cause of the violations not read
trim-place-2,2026-12-26,0f10588 (tree a52d2c8),floorplan to global routing of the trimmed revision (global routing stopped),-55.1 (placed); +0.07 (tree),-433 (placed),-0.29 (tree),not ended,not run,,103407,strip 11.904 um; 56.15%; floorplan check passes; clk 379.4 to 407.5 ps; 1149 hold buffers; global routing stopped in its 21st extra iteration after 66 min
signoff-3,2026-12-26,0f10588 (tree c69c5b2; layout of signoff-2),whole sign-off run with the corrected configuration and pending rows (--record),-3.8,-29,-4.3,0,0,16511,109971,SIGNOFF OPEN: 26 passed; slack and electrical open under their pending rows; figures recorded in runs/signoff.csv
groute-7,2026-12-26,0f10588 (tree a52d2c8 with the clock nets above the leaves on M5 to M7),global routing of cts-12 (trial),,,,0,not run,,,1351518 um; clk registers 387.4 to 514.1 ps at SS on global routes; worst clock slew 253.3 ps
groute-8,2026-12-26,0f10588 (tree a52d2c8 with the clock nets above the leaves on M6 and M7),global routing of cts-12 (trial),,,,0,not run,,,1347872 um; clk registers 398.5 to 492.0 ps at SS on global routes; worst clock slew 188.3 ps
groute-9,2026-12-26,0f10588 (tree 240f34a),global routing of cts-12 with the clock balanced on its global routes (3 threads),-125.9,,-78.6,0,not run,,,clk registers 463.0 to 496.6 ps at SS on global routes (33.6 ps) after 5 rounds and 1446 pads; 38 min 41 s
grepair-8,2026-12-26,0f10588 (tree 240f34a less the clock layer range),repairs on global routes of groute-6 with scan_en free for slew and 10 ps more hold margin at the inputs,-42.4,-2065,+5.0,0,not run,,,90 nets repaired for slew (101 buffers); 3445 hold buffers
grepair-9,2026-12-26,0f10588 (tree 240f34a),repairs on global routes of groute-9 (3 threads),-55.1,-1811,+4.6,0,not run,,,3743 hold buffers; worst path u_wheel.tail_slot[0] to the enable of u_wheel.u_pending.u_work_gate
droute-4,2026-12-26,0f10588 (tree 240f34a less the clock layer range),fill and detailed routing of grepair-8 (8 threads),,,,,0 (iteration 6),,,1125811 um; 1241888 vias; 1 h 12 min; 23.3 GB
signoff-4,2026-12-26,0f10588 (tree 240f34a less the clock layer range; layout droute-4),whole sign-off run in both modes (-j 5),-10.2,-96,-1.2,0,0,,,SIGNOFF OPEN: 27 passed; open slack (setup 11 endpoints; hold 5 endpoints) and electrical (67 pins at SS up to 0.382 ns); IR 1.58%; 86.1 mW; own checks: scan shift and reset pass; layout figures fail (clk skew 93.2 ps; insertion 490.2 ps)
droute-5,2026-12-26,0f10588 (tree 240f34a),fill and detailed routing of grepair-9 (8 threads),-27.6 (extracted),,-16.9 (extracted),,0 (iteration 6),,,1 h 23 min; 23.3 GB; layout figures: clk register skew 39.2 ps at SS; insertion 446.0 to 485.2 ps; clock-pin slew 68.4 ps at TT; not judged by signoff
eco-8,2026-12-26,0f10588 (tree 90d71b7),routed ECO on droute-4 with extraction in its own session (killed),-10.2 (before),,-1.2 (before),,119 to 232 in iteration 0,,,6 buffers on 22 nets for slew; 1 resize for setup; 85 hold buffers; killed by the out-of-memory handler at 70% of iteration 0 beside eco-9 and CI
trim-place-3,2026-12-26,0f10588 (tree 240f34a less the clock layer range),floorplan to global routing of the trimmed revision with the SRAM row centred,-88.4 (placed); -0.47 (tree),-236 (placed),-0.35 (tree),731 (allow_congestion after 30 extra iterations),not run,,103401,bands 28.9 and 25.5 um; 1106 hold buffers in the tree stage; global route 1629563 um (base 1347872); overflow in the tiles beside the centre gap
trim-route-1,2026-12-26,0f10588 (tree 90d71b7 with M4 and M6 holding back 20% in the trimmed revision),global routing of trim-place-3 with the balance on global routes (6 threads),-419.5,,-300.7,0,not run,,,1516706 um after 22 extra iterations; global routing 28 min; clk 394.7 to 676.9 ps on global routes before the pads and 696.5 to 731.3 ps after 1796 pads
eco-9,2026-12-26,0f10588 (tree 90d71b7),routed ECO on droute-5 with extraction in its own session (stopped by DRT-1231),-27.6 (before),,-16.9 (before),,823 / 43 / 31 at 70% of iteration 2,,,94 hold buffers; 222 nets routed again; stopped in iteration 2 by DRT-1231 (pin access of an unchanged flop's SI); 1 h 37 min; 23.9 GB
eco-10,2026-12-26,0f10588 (tree d232a66 before the route fallback),routed ECO on droute-4 with one delay pad on the bank 0 entry gate's clock (stopped),-10.2 (before),,-1.2 (before),,376 / 18 in iterations 0 and 1,,,1 pad; 6 slew buffers on 22 nets; setup repair found no miss; 88 hold buffers; 195 nets routed again; stopped in iteration 2 by DRT-1231 on g_bank[3].u_lane.lma23[8]/SI; the incremental global route gave that net no guides
trim-route-2,2026-12-26,0f10588 (tree d232a66),clock tree split at the SRAM row; global routing and repairs of the trimmed revision (6 threads),-129.2 (global routes),-3324,+4.4,0,not run,,,clock nets across the row 3 (101); clk on global routes 342.4 to 412.4 ps before the pads and 396.9 to 428.7 ps after 1562 pads; 3404 hold buffers in grepair; worst path context_q[49] into bank 0's RTT SRAM over a net with 116 um of M2
trim-route-3,2026-12-26,0f10588 (tree d232a66 with -critical_nets_percentage 10 in the trimmed revision),global routing of trim-route-2's tree (stopped),,,,0,not run,,,the same 1521829 um and the same clock arrivals as trim-route-2: the option changed nothing; stopped before repairs
eco-11,2026-12-26,0f10588 (tree d232a66),routed ECO on droute-4 with every wire taken off and the guides kept (8 threads),-1.4 (extracted),-1.4,+2.0 (extracted),,0 (iteration 5),,,1 pad; 6 slew buffers; 88 hold buffers; whole route 55 min 41 s; stage 1 h 18 min; 23.1 GB; 1125586 um; slew pins unchanged at 126 on the flow's count
signoff-5,2026-12-26,0f10588 (tree d232a66; layout eco-11),whole sign-off run in both modes (-j 5),-1.4,-1.4,+2.0,0,0,,,SIGNOFF FAIL: 27 passed; slack failed only on the stale hold row (hold met); setup 1 endpoint; electrical open (88 pins at SS up to 0.367 ns); IR 1.58%; 86.1 mW; own checks: scan shift and reset pass; layout figures fail (clk skew 92.9 ps; insertion 489.0 ps)
trim-route-4,2026-12-26,0f10588 (tree 30c7de1),global routing with resistance-aware layers and repairs of the trimmed revision (6 threads),-2.1 (global routes),-2.9,+5.0,0,not run,,,1504973 um; global routing 29 min; clk 354.5 to 387.4 ps on global routes after 1153 pads; 1757 hold buffers in grepair
trim-droute-1,2026-12-26,0f10588 (tree 30c7de1),fill and detailed routing of trim-route-4 and the finishing stage (8 threads),-58.4 (extracted),-6122,-21.2 (extracted),,0 (iteration 6),,,1235962 um; route 1 h 12 min; 22.1 GB; layout figures: clk insertion 351.6 to 399.3 ps and skew 47.7 ps at SS pass; SRAM skew 156.9 ps fails; worst setup at a clock gate's enable; pin comparison against eco-11 passes; not judged by signoff
trim-eco-1,2026-12-27,0f10588 (tree bb02b8f),routed ECO of trim-droute-1 with every wire routed again (8 threads),-27.2 (extracted),-198,+0.07 (extracted),,0 (iteration 4),,,51 clock pads on 30 tree cells (no insertion bound); 528 slew buffers in 563 nets; setup repair +0.7 ps on its estimate; 378 hold buffers; route 1 h 12 min; stage 1 h 44 min; 22.7 GB; slew pins 441 to 114; layout figures: clk insertion 352.0 to 409.0 ps (fails) and skew 57.0 ps at SS; SRAM skew 157.0 ps (fails); scan shift and reset pass
pins-3,2026-12-27,0f10588 (tree 2998dd8),pin comparison of eco-11 against trim-eco-1,,,,,,,,PASS: 134 north; 351 east; 101 west unchanged; 20 south in order and spacing
cts-15,2026-12-27,0f10588 (tree bb02b8f),base clock tree split at the SRAM row with the SRAMs in one window on place-9 (4 threads),+0.33 (placement estimate),0,-0.06,,,,,clk 361.8 to 390.4 ps at SS on the estimate after 751 pads; SRAMs 258.3 to 300.9 ps; 642 hold buffers; 23 min 50 s
groute-10,2026-12-27,0f10588 (tree bb02b8f),global routing of cts-15 without resistance-aware layers (4 threads),,,,0,not run,,,1345574 um; clk 355.2 to 419.4 ps before the pads and 404.3 to 436.5 ps after 1312 pads; SRAMs 306.0 to 325.8 ps; 35 min
grepair-10,2026-12-27,0f10588 (tree bb02b8f),repairs on global routes of groute-10 with 20% slew margin (4 threads),-48.5,-2656,+5.0,0,not run,,,298 + 11 slew buffers; 897 + 18 hold buffers; worst u_wheel.tail_slot[0] into the work gate's enable; detailed routing of it stopped after 20 min in favour of groute-11
groute-11,2026-12-27,0f10588 (tree 9383fbb),global routing of cts-15 with resistance-aware layers (3 threads),,,,0,not run,,,1340464 um; clk 351.4 to 398.1 ps before the pads and 390.7 to 419.6 ps after 1575 pads; SRAMs 286.7 to 313.4 ps; 42 min
grepair-11,2026-12-27,0f10588 (tree 9383fbb),repairs on global routes of groute-11 with 20% slew margin (3 threads),-22.1,-240,+5.0,0,not run,,,285 + 8 slew buffers; 753 + 5 hold buffers (1400 with the tree's); worst at bank 5's deadline SRAM write data; 23 min
trim-signoff-1,2026-12-27,0f10588 (tree bb02b8f; layout trim-eco-1),first whole sign-off run of ganymede_pto_trim in both modes (-j 5),-24.8,-145,+0.07,0,0,16715,,SIGNOFF FAIL: 27 passed (frozen; equiv; lvs; drc; ir; power 87.4 mW; clocks; gatesim; mutants ...); failed slack (setup 12 endpoints; output setup -24.2 ps on 3 ports); electrical (98 pins at SS up to 0.763 ns); record (no row yet); 1 h 41 min; 13.9 GB
droute-6,2026-12-27,0f10588 (tree 9383fbb),fill and detailed routing of grepair-11 (8 threads),-1.2 (extracted),,-6.1 (extracted),,0 (iteration 6),,,1110379 um; 1270333 vias; 1 h 23 min; 23.1 GB; 34 slew pins on the flow's count
eco-12,2026-12-27,0f10588 (tree 2998dd8),routed ECO of droute-6 with every wire routed again (8 threads),+0.85 (extracted),0,+1.95 (extracted),,0 (iteration 7),,,no clock pad (3 cells above the 390 ps bound); 57 slew buffers in 106 nets; 2 resized for setup; 137 hold buffers; route 1 h 0 min; stage 1 h 28 min; 23.3 GB; 27 slew pins on the flow's count; not judged by signoff
signoff-6p,2026-12-27,0f10588 (tree 2998dd8; layout eco-12),partial sign-off run: slack; electrical and clocks (--only; -j 8; clocks not ended),+0.85,0,+1.5,0,,16486,,slack: setup and hold met in both modes at every corner; fails only on the stale setup row (removed); electrical open: 27 slew pins at SS/TT/FF up to 0.399 ns; clocks not judged (run stopped)
trim-route-5,2026-12-27,0f10588 (tree 2998dd8),floorplan to repairs on global routes of the trimmed revision on cts-15's chains (3 threads),-1.2 (global routes),-1.2,+5.0,0,not run,,,clk on global routes 354.4 to 386.5 ps after the pads; SRAMs 258.6 to 298.1 ps; 1092 hold buffers in the tree stage; not routed in detail
signoff-7,2026-12-27,0f10588 (tree 2998dd8; layout eco-12),first whole sign-off run of eco-12 (-j 5; --record),+0.85,0,+1.5,0,1 (M3 corner spacing),16486,,SIGNOFF FAIL: 26 passed; failed routing (1 M3 corner spacing between _012053_ and net14939); open electrical (27 slew pins up to 0.398 ns at SS); slack; clocks; drc; lvs; gatesim; mutants; power 87.6 mW pass; 1 h 37 min; 14.3 GB
eco-13,2026-12-27,0f10588 (tree 40a2cf4),second routed ECO round on eco-12 (8 threads),+11.1 (extracted),0,+4.6 (extracted),,0 (router count),,,61 trunk cells to SLVT (latest register 424.4 to 386.7 ps at SS); 1 trunk buffer to BUFx12 SLVT; 8 split buffers and 10 repair buffers for slew; 20 hold buffers; 76 nets routed again; 0 slew pins on the flow's count; database lost with its machine before finish; not judged by signoff
place-10,2026-12-27,0f10588 (tree 40a2cf4),make-1: synthesis to timing-driven placement from an empty build folder (8 threads),+19.95,0,not run,not run,not run,,103095,synthesis 4 min; placement 25 min; 5.1% SLVT; density 0.492
cts-16,2026-12-27,0f10588 (tree 40a2cf4),make-1: clock tree (8 threads),+0.83 (placement estimate),0,+0.04,,,,,clk 361.7 to 392.4 ps at SS on the estimate after 737 pads; SRAMs 264.0 to 301.7 ps; 618 hold buffers; 10 min
groute-12,2026-12-27,0f10588 (tree 40a2cf4),make-1: global routing with the balance on global routes (8 threads),-39.9 (global routes),,-16.6,0,not run,,,1342258 um; clk 352.3 to 401.6 ps before the pads and 382.2 to 413.4 ps after 1275 pads; SRAMs 281.8 to 297.7 ps; 14 min
grepair-12,2026-12-27,0f10588 (tree 40a2cf4),make-1: repairs on global routes (8 threads),-25.6,-222,+5.0,0,not run,,,340 slew buffers; 701 hold buffers; worst bank 5's deadline SRAM write data; 10 min
droute-7,2026-12-27,0f10588 (tree 40a2cf4),make-1: fill and detailed routing (8 threads),-7.8 (extracted),,-2.4 (extracted),,0 (iteration 7),,,1108204 um; 1270014 vias; route 28 min; stage 32 min; 22.4 GB; 44 slew pins on the flow's count
eco-14,2026-12-27,0f10588 (tree 40a2cf4),make-1: first routed ECO round with every wire routed again (8 threads),-1.2 (extracted),,+3.4 (extracted),,0 (iteration 6),,,61 trunk cells to SLVT (latest register 412.2 to 377.7 ps); 11 split and 54 repair buffers for slew; 5 hold buffers; route 28 min; stage 42 min; 22.6 GB; 11 slew pins on the flow's count
eco-15,2026-12-27,0f10588 (tree 40a2cf4),make-1: second routed ECO round (8 threads),+0.7 (extracted),0,+4.2 (extracted),,0 (iteration 6),,,1 clock pad; 2 split and 15 repair buffers; 3 hold buffers; the route of the changed nets stopped on DRT-1231 and every wire was routed again; 28 min; stage 47 min; 22.8 GB; 13 slew pins on the flow's count; layout figures pass (clk 338.6 to 379.0 ps and skew 40.3 ps at SS; SRAM skew 29.0 ps; clock-pin slew 58.3 ps at TT); scan shift and reset pass
signoff-8,2026-12-27,0f10588 (tree 40a2cf4; layout make-1),whole sign-off run of make-1 (-j 5; --record),+0.65,0,-0.68,0,0,16447,,SIGNOFF FAIL: 25 passed; failed slack (hold -0.68 ps at FF on 2 input-port endpoints) and routing (only a stale pending row; every rule passed); open electrical (13 pins at FF up to 0.338 ns); clocks; drc; lvs; ir; gatesim; mutants pass; power 87.5 mW; 45 min 36 s; 12.1 GB; own checks pass (scan shift; reset; layout figures)
eco-16,2026-12-27,0f10588 (tree b2383c1; first round of make-1),second routed ECO round by hand on make-1's eco-14 with the input ports' hold margin and the DRT-1231 remedy (8 threads),-0.4 (extracted),,-11.5 (extracted),,0 (iteration 15),,,2 split and 15 repair buffers; 1 clock pad; 4 hold buffers; route of 100 changed nets stopped on DRT-1231; again with the stopped pin's net: 0 violations in 12 min; 20.2 GB; 0 slew pins; two scan nets left without wires (_001672_; _001680_)
trim-place-4,2026-12-27,0f10588 (tree 40a2cf4),make-1 (trimmed revision): floorplan to clock tree on make-1's chains (8 threads; beside the base),-49.0 (placed); +0.57 (tree),,-0.11 (tree),,,,103393,placement 26 min; clock tree 11 min; clk 338.6 to 367.3 ps at SS on the estimate after 808 pads; 1093 hold buffers in the tree stage
trim-route-6,2026-12-27,0f10588 (tree 40a2cf4),make-1 (trimmed revision): global routing and repairs (8 threads),-21.8,-106,+5.0,0,not run,,,1494873 um after 20 extra iterations; clk on global routes 356.5 to 390.5 ps after the pads; SRAMs 261.1 to 297.1 ps; 678 slew and 1306 hold buffers in grepair; 35 min
trim-droute-2,2026-12-27,0f10588 (tree 40a2cf4),make-1 (trimmed revision): fill and detailed routing of trim-route-6 (8 threads; beside the base's ECO and sign-off runs),,,,,30 after 20 iterations,,,1214732 um; 1385117 vias; route 1 h 38 min; 22.9 GB; 23 shorts and 5 spacings on M6 in one spot at x 192.7 to 196.1 um and y 45.0 to 52.4 um; not routed by an ECO round yet
signoff-9,2026-12-27,0f10588 (tree b2383c1; layout eco-16),whole sign-off run of eco-16 (-j 5; --record),-0.35,-0.35,-11.5,0,0,16448,,SIGNOFF FAIL: 24 passed; failed lvs and routing (2 open nets: _001672_; _001680_); parasitics (the same 2 nets); slack (setup -0.35 ps at a queue entry gate's enable; hold -11.5 ps on the paths through the open nets); electrical passes (0 slew pins); input-port hold met; 41 min 40 s; 14.7 GB
eco-17,2026-12-27,0f10588 (tree def510d; first round of make-1),second routed ECO round by hand on make-1's eco-14 with the wire check and 5 ps setup margin (8 threads),+7.4 (extracted),0,+4.3 (extracted),,0 (iteration 15),,,2 split and 15 repair buffers; 4 VT swaps for setup; 1 clock pad; 4 hold buffers; route of 113 changed nets: DRT-1231 (net14591 added); then 2 nets left without wires (added); third try 0 violations and every net wired; 0 slew pins; 48 min; 20.3 GB; not finished or judged by signoff
signoff-10,2026-12-27,0f10588 (tree 4206df1; layout eco-17),whole sign-off run of eco-17 (-j 5; without --record),+7.4,0,+4.3,0,0,16448,,SIGNOFF PASS: 29 passed; 0 slew pins (worst 0.3166 ns at FF); 0 opens; IR 1.58 % and 1.49 %; power 87.48 mW; 42 min 46 s; 13.4 GB; own checks pass (scan shift; reset; layout figures: clk 339.9 to 378.3 ps and skew 38.4 ps at SS; SRAM skew 30.6 ps; clock-pin slew 58.3 ps at TT)
eco-18,2026-12-27,0f10588 (tree 4206df1),make-2: first routed ECO round of def510d on make-1's detailed route with every wire routed again (8 threads),+9.2 (extracted),,+3.0 (extracted),,0 (iteration 6),,,61 trunk cells to SLVT (latest register 412.2 to 377.7 ps); 11 split buffers; 185 new or changed cells; 40 min; 22.3 GB; 13 slew pins on the flow's count
eco-19,2026-12-27,0f10588 (tree 4206df1),make-2: second routed ECO round of def510d (8 threads),+9.2 (extracted),,+3.4 (extracted),,57 after two tries,,,5 split buffers; 38 new or changed cells; route of 72 changed nets: 57 violations on M2 below bank 0's channel and 2 unwired nets; second try with them: 57 violations written into the database; 50 min; 21.1 GB; 0 slew pins; the session stopped in its report step after eco.tcl was edited under it; not finished
trim-route-7,2026-12-27,0f10588 (tree 7ed0dff with a trim-only change to groute.tcl; reverted),make (trimmed revision): global route with half of M6 held back over the 16 SRAM pin edges (8 threads),,,,454 after 50 extra iterations (GRT-0116),not run,,,M4 29; M6 167; M7 255 overflows; 77 min; the change was reverted; a rerun of the repairs with the layer adjustments set in their session gave the same result as trim-route-6 to the digit
eco-20,2026-12-27,0f10588 (tree 7ed0dff; first round of make-2),second routed ECO round by hand on make-2's eco-18 with the stop on violations left by the route of the changed nets (8 threads),+9.2 (extracted),,+3.4 (extracted),,0 (second try),,,5 split buffers; 38 new or changed cells; first try 57 violations and 2 unwired nets as in eco-19 (stopped); second try with the 37 nets of those added: 0 violations in 17 min; 20.7 GB; 0 slew pins; 49 min
signoff-11,2026-12-27,0f10588 (tree 7ed0dff; layout eco-20),whole sign-off run of eco-20 (-j 5; --record),+9.2,0,+3.4,0,0,16449,,SIGNOFF PASS: 28 passed (record written; not compared); 0 slew pins (worst 0.3068 ns at FF); 0 opens; IR 1.58 % and 1.49 %; power 87.49 mW; 45 min 51 s; 15.2 GB; own checks pass (scan shift; reset; layout figures: clk 340.3 to 377.4 ps and skew 37.1 ps at SS; SRAM skew 31.3 ps; clock-pin slew 58.3 ps at TT); hold buffers 1341
trim-droute-3,2026-12-27,0f10588 (tree 7ed0dff),continuation of trim-droute-2's detailed route on its database with the router's whole schedule (8 threads; scratch session),,,,,30 after 2 iterations,,,5 min 45 s an iteration over the whole die; 20.8 GB; stopped
trim-route-8,2026-12-27,0f10588 (tree 7ed0dff with a scratch copy of groute.tcl),global route of the trimmed revision with 30% of M6 held back over the 16 SRAM pin edges (8 threads; scratch folder),,,,505 after 50 extra iterations (GRT-0116),not run,,,M2 3; M4 30; M6 203; M7 269 overflows; 72 min; not kept
make-3,2026-12-27,0f10588 (tree db58601),make finish at db58601: both routed ECO rounds on make-1's detailed route and the finishing stage (8 threads),+9.2 (extracted),,+3.4 (extracted),,0,,,round 1 as eco-18; round 2 as eco-20 (57 violations in its first try; 0 in its second); final DEF and netlist equal to eco-20's once comment and date lines are set aside; 1 h 40 min; 23.3 GB
trim-reroute-1,2026-12-27,0f10588 (flow 1737389),detailed route of trim-droute-2's 38 nets in violations on their guides with every other net held (eco_route.tcl changed mode by hand; 8 threads; scratch folder),,,,,20 to 148 over 26 iterations (stopped),,,691 after the first iteration; 20 at the 12th; rose again at the router's whole-die iterations; 22.6 GB peak; 36 min
trim-reroute-2,2026-12-27,0f10588 (flow 1737389),the same with the 240 nets whose wires pass within 2 um of the violations (8 threads; scratch folder),,,,,21 after 13 iterations (stopped),,,1758 after the first; about 5 min for two iterations as the spot's workers run on one thread; 25.2 GB peak; 68 min
trim-reroute-3,2026-12-27,0f10588 (flow 1737389),the same 240 nets with the fill cells taken out (8 threads; scratch folder),,,,,not reached,,,stopped in the first iteration after 13 min; no result
trim-relief-1,2026-12-27,0f10588 (flow 1737389),incremental global route of the 452 nets across bank 3's deadline SRAM pin-edge column with 40% and 100% of M6 held back there (scratch session on trim-route-6's 6_groute.odb),,,,,not run,,,guides across the column unchanged (46 62 97 97 85 80 51 per 6 um); no line from the incremental route
trim-route-9,2026-12-27,0f10588 (flow 1737389 with M6 held back 40% at bank 3's deadline SRAM pin edge),global route of the trimmed revision from trim-place-4's tree stage (make groute; 8 threads),,,,427 after 50 extra iterations (GRT-0116),not run,,,M2 7; M3 1; M4 106; M5 2; M6 169; M7 142 overflows; 44 min; reverted
trim-grepair-1,2026-12-27,0f10588 (flow 1737389 with a global route in the repair session),repairs on global routes after a global route of the whole design in the same session (scratch copy of grepair.tcl on trim-route-6's 6_1_route.odb; 4 threads),-273.6 (global routes),,+3.4 (global routes),0 (before the repairs),not run,,,M6 guides across the SRAM edges 7957 against 9815 after the flow's repairs; bank 3's pin edge at most 62 against 93; 227 slew violations and setup -306.9 ps after the first round; 28 min
router-memory-1,2026-12-27,0f10588 (flow 1737389),trim-reroute-1's route at 4 threads (scratch folder),,,,,not reached,,,19.4 GB at 30% of the first iteration against 19.9 GB at 8 threads; memory does not follow the thread count; stopped after 14 min
hold-buffers-1,2026-12-27,0f10588 (layout make-3),count of the hold buffers of the base's final database by what drives and what ends each chain (scratch sessions),,,,,,,,1456 BUFx2 named hold (stage logs 1341); 944 chains: 215 from input ports; 552 from register outputs with 350 ends on scan inputs; 177 from logic; none at an SRAM pin
trim-grepair-2,2026-12-28,0f10588 (flow 1737389 with a global route in the repair session; M4 and M6 held back 10%),repairs on global routes after a global route of the whole design in the same session (scratch copy of grepair.tcl on trim-route-6's 6_1_route.odb; 4 threads),-17.0 (global routes),,+5.0 (global routes),0 after 5 extra iterations,not run,,,300 and 18 slew buffers; 1252 and 14 hold buffers; M6 guides across the SRAM edges 9704 with at most 67 per 6 um (bank 3's pin edge 63); 13 min
trim-droute-5,2026-12-28,0f10588 (flow 1737389; repairs of trim-grepair-2),detailed route of trim-grepair-2's database with droute.tcl (8 threads; scratch folder),,,,,0 after 7 iterations,,,35167 4718 3156 86 19 16 0; 32 min of routing; 22.1 GB peak; 1201069 um; 1352662 vias
trim-make-1,2026-12-28,0f10588 (flow 86d4c83),make finish (trimmed revision) from trim-route-6's global route: repairs with the remedy; detailed route; first routed ECO round (8 threads),-62.4 (extracted; before the ECO),,-24.3 (extracted; before the ECO),0 (repair session),0 after 7 iterations,,,6_groute.odb and 7_droute.odb equal to trim-grepair-2's and trim-droute-5's byte for byte; 70 slew pins before the ECO; ECO round 1 running at the stop
hold-buffers-2,2026-12-28,0f10588 (flow db58601; make-3's databases),count of cells named hold* in each stage's database (scratch session),,,,,,,,618 after the tree; 1319 after the repairs on global routes; 1319 after detailed route; 1437 and 1456 after the routed ECO rounds; the first round's RSZ-0032 line reports 6 of its 118
base-grepair-1,2026-12-28,0f10588 (flow d7e9a24),make grepair (base revision) on make-3's build folder (4 threads),,,,,,,,6_groute.odb equal to make-1's byte for byte; later stages' checksums unchanged; 11 min; 5.5 GB
signoff-12,2026-12-28,0f10588 (flow d7e9a24),make signoff-revision (base revision) on make's build folder: views; signoff run -j 4; own checks,+9.2,,+3.4 (FF),0,clean,16449,108665,SIGNOFF PASS 29 checks (record 30 of 30); scan shift; reset and layout figures pass; 1 h 5 min; 14.5 GB
trim-make-2,2026-12-28,0f10588 (flow d7e9a24),make finish (trimmed revision) from trim-make-1's detailed route: both routed ECO rounds (8 threads),-11.9 (extracted; after the first round),,+2.2 (extracted; after the first round),,0 after the first round's whole route; 369 after try 1 of the second round,,,first round 668 cells and 1270 nets; 108 slew pins after it; second round stopped in its route's try 2 at 16 violations; try 1 took 45 min and its count was lowest (12) at the 18th iteration
trim-make-3,2026-12-28,0f10588 (flow 3ab8656),make finish (trimmed revision) from trim-make-1's detailed route: both routed ECO rounds with the route of the changed nets capped at 20 iterations; finishing stage (8 threads),-3.7 (extracted; cmd_rsp_conn[5]),-3.7,+3.2 (extracted),,0,,110680,first round byte for byte trim-make-2's; second round 149 cells and 283 nets; its route left 20 violations after try 1 and 0 after try 2 (301 nets); 0 slew pins; 1 h 35 min; 23.2 GB
trim-signoff-3,2026-12-28,0f10588 (flow 3ab8656; trim-make-3's layout),signoff run of the trimmed revision with --record (-j 8); own checks and pin comparison beside it (trim-own-3),+3.3 (outputs +4.2),,+3.2 (FF),0,clean,16605,110680,SIGNOFF PASS 29 checks (record written); scan shift and reset pass; layout figures miss ring_clk clock-pin slew 65.0 ps at TT (one tree pin); pins pass; 26.5 min; 15.0 GB
trim-signoff-4,2026-12-28,0f10588 (flow 13ab1cc; trim-make-3's layout),make signoff-trim (-j 8),+3.3 (outputs +4.2),,+3.2 (FF),0,clean,16605,110680,SIGNOFF PASS 30 checks (record 30 of 30); layout figures judged utilization at the base's 48 to 52% through the nested make (fixed in checks.mk) and miss ring_clk slew; pins pass; 30 min
formal-1,2026-12-28,de65f60 (and 85eadbd's command unit),make formal: answer multicycle path at eight and four banks,,,,,,,,prove8 and prove4 pass; bad8 and bad4 fail as expected; 85eadbd's unit fails at four banks in step 5 and passes at eight
function-7,2026-12-28,de65f60,"bench coverage and mutants (signoff run --only lock,design,bench,coverage,mutants -j 4)",,,,,,,,"bench 16 of 16 (the bench of 85eadbd); lines 1319 of 1322 and branches 658 of 659 (the command unit's zero-answer state for a bank that is not built, unreachable at eight banks); mutants all and control 100%; 19 min"
tests-2,2026-12-28,85eadbd; de65f60; ffe1a0f; 8f0a1fe (bench 22ec4e5 and 3540f7c),bench: queue_full and late_load at eight and four banks,,,,,,,,queue_full and late_load fail on 85eadbd (no answer with the ACK at E+8 to E+11; load 2^21 - 1 ticks past never reported) and pass on ffe1a0f and 8f0a1fe; the load accepted 1 or 2 cycles before a tick ends fails on de65f60 and passes on ffe1a0f and 8f0a1fe
workload-1,2026-12-28,ffe1a0f (bench 22ec4e5),"workload run by pick and request share, 8 and 4 banks, seeds 1 to 3",,,,,,,,8 banks: default 2.000; uniform one in 32 1.992 to 1.993; uniform one in 8 1.980 to 1.985; rotation one in 8 2.000. 4 banks: 1.274 to 1.287; 1.313 to 1.329; 1.151 to 1.171; 1.269 to 1.278
function-8,2026-12-28,ffe1a0f (tree 22ec4e5),"bench coverage and mutants (signoff run --only lock,design,bench,coverage,mutants -j 4)",,,,,,,,bench 16 of 16 with queue_full and late_load; lines 1322 of 1322 and branches 657 of 657; mutants 30 of 30 (all) and 20 of 20 (control); 20 min
function-9,2026-12-28,8f0a1fe (tree 3540f7c),"make ci (.ci/run, clean worktree, empty home, SIGNOFF_JOBS=4)",,,,,,,,"bench 16 of 16; lines 1320 of 1320 and branches 655 of 655; mutants 30 of 30 and 20 of 20; formal pass; check_floorplan pass; early sign-off placement, exceptions, constrained, sdc pass; 31 min"
make-4,2026-12-29,8f0a1fe (flow de65f60),"make cts; make finish revision-views (base revision, 8 threads): synthesis to views on the refrozen RTL",+14.0 (extracted),,+3.1 (extracted),,0,16481.8,108720,"placement +45.0 ps, 102,906 cells; tree hold -0.15 ps after 865 hold buffers; global-route repairs -37.1 ps; detailed route 0 violations (61 min, 22.6 GB); ECO round 1 -33.5 ps routed, then whole route 0 violations (its rename to 8_eco.odb by hand after the session ended); round 2 nothing to repair; 0 slew pins; hold buffers 1,687 in all"
signoff-13,2026-12-29,8f0a1fe (flow de65f60; make-4's layout),signoff run of the base revision with --record (-j 6); own checks beside it (own-5),+14.0 (outputs +45.1),,+3.1 (FF),0,clean,16481.8,108720,"SIGNOFF PASS 28 checks (record written); scan shift, reset and layout figures pass (clk register skew 42.4 ps, clock-pin slew 58.0 ps at TT); IR 1.58%; 87.42 mW; 1 h 29 min"
trim-make-4,2026-12-29,8f0a1fe (flow de65f60),"make grepair, then make finish revision-views (trimmed revision, 8 threads) from make-4's netlist and clock tree",+2.8 (extracted),,+3.3 (extracted),,0,16641.4,110839,"placement +20.0 ps, 102,968 cells; tree hold -0.50 ps after 1,263 hold buffers; global-route repairs -33.5 ps; detailed route 0 violations (80 min, 21.6 GB); ECO round 1 -38.3 ps routed, whole route 0 violations, then -7.6 ps; round 2 +2.8 ps after a second route of its changed nets; 0 slew pins; hold buffers 3,153 in all"
trim-signoff-5,2026-12-29,8f0a1fe (flow de65f60; trim-make-4's layout),signoff run of the trimmed revision with --record (-j 8); own checks and pin comparison beside it (trim-own-4; pins-3),+2.8 (outputs +50.6),,+3.3 (FF),0,clean,16641.4,110839,"SIGNOFF PASS 29 checks (record written); scan shift, reset and layout figures pass (clk register insertion 353.4 to 400.0 ps, skew 46.5 ps; ring_clk clock-pin slew 43.0 ps at TT); pins agree with make-4's; IR 1.66%; 88.21 mW; 1 h 1 min"
function-10,2026-12-29,8f0a1fe (tree 8e13ac6),"make ci (.ci/run, clean worktree, empty home, SIGNOFF_JOBS=4)",,,,,,,,"bench 16 of 16; lines 1320 of 1320 and branches 655 of 655; mutants 30 of 30 and 20 of 20; formal pass (proven at eight and four banks, both bad copies refuted); check_floorplan pass; early sign-off placement, exceptions, constrained, sdc pass; 31 min"
hold-buffers-3,2026-12-29,8f0a1fe (make-4 and trim-make-4 layouts),"hold buffers of both revisions by what they delay (scratch OpenROAD sessions, scripts in the record)",,,,,,,,"base 1,714 hold cells in 1,090 chains, trimmed 3,190 in 2,095; flop to SI chains 413 against 1,394, every other kind within 30; scan links across clock nets 3,233 against 9,689, and only those carry hold buffers"
tests-3,2026-12-30,8f0a1fe (bench and Makefile of e14fac2),"make faults; the same on the bench of a1e17b7; queue_full at four banks on the same faulty copies",,,,,,,,"four one-line dispatch faults: none caught by a1e17b7's bench, all four caught by e14fac2's queue_full at eight and four banks; new cases on 8f0a1fe answer 75 and 50 cycles after acceptance on each ACK port"
function-11,2026-12-30,8f0a1fe (tree e14fac2),"make function (signoff run --only lock,design,bench,coverage,mutants, -j 8)",,,,,,,,"bench 16 of 16 (90 s beside other bench builds); lines 1320 of 1320 and branches 655 of 655; mutants 30 of 30 and 20 of 20"
function-12,2026-12-30,8f0a1fe (tree 56da385),"make ci (.ci/run, clean worktree, empty home, SIGNOFF_JOBS=4)",,,,,,,,"bench 16 of 16 (check 154 s); lines and branches 100%; mutants pass; formal pass (proven at eight and four banks, both bad copies refuted); make faults catches all 4; check_floorplan pass; early sign-off pass; 28 min"
