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
