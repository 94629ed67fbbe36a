Runs cts-10a to cts-10k: the flow's own clock tree
====================================================

signoff-1 failed on clock skew: the tool's tree builder (``cts-9``) put the
341 clock gates that synthesis had inferred on a "macro" tree of their own,
balanced it against the register tree with chains of delay buffers, and
left gated and ungated branches apart by up to 164 ps at the slow corner.
The routed design read 242.4 ps of register skew, 451 to 693 ps of insertion
delay and 144 ps of clock-pin slew at the typical corner.

The trials below were run on the placed database of ``place-7`` (RTL of
c6d8445, gates from synthesis) with the stage's own script up to the
balancing step, 4 threads, wires estimated from placement with clock wires
on M5. Each figure is the rising-edge arrival at the ``clk`` registers' clock
pins at the slow corner (the ring's 368 registers are left out).

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - registers clocked
     - what the paths showed
   * - 10a
     - tool's builder, as in cts-9
     - 408.1 to 634.8 ps
     - up to five ``delaybuf`` cells in series at the root and 160 ps of
       wire to one leaf; with ``-delay_buffer_derate 0`` the same
   * - 10b
     - 10a, padded by the balancing step
     - 578 to 688 ps, 635 pads
     - the latest rose with every round
   * - 10c
     - own tree: clusters of 20 under a BUFx12, gates with leaf buffers
       below them, branches of 8, trunk of 8
     - 280.1 to 764.2 ps
     - a gate (ICGx1) driving 15 spread registers: 633 ps of slew
   * - 10d
     - 10c with leaf buffers under every gate, the gate in the branch level
     - 204.6 to 555.8 ps
     - repeaters after leaf buffers whose registers lay far apart
   * - 10e
     - 10d with leaf clusters held within 30 um
     - 228.5 to 523.2 ps
     - a gate's own subtree took 50 to 221 ps
   * - 10f
     - gates cloned for each cluster of 20 of their registers
     - 237.4 to 407.5 ps; 319 to 404 ps after padding, 99 pads
     - residual spread where whole pads fell short
   * - 10g
     - 10f with a binary trunk
     - 375.9 to 496.1 ps
     - eleven BUFx24 stages from the port, each about 30 ps
   * - 10h
     - binary trunk split along the block down to 40 um columns
     - 397.3 to 484.1 ps
     - still eleven stages
   * - 10i
     - 10f with every gate ICGx4 and repeaters 90 um apart (from 60)
     - 241.5 to 387.2 ps; 321 to 383 ps padded, 24 pads
     - the trunk of eight is kept
   * - 10j
     - 10i, shortfall of whole pads carried down to the next level
     - 359.0 to 390.0 ps, 1,230 pads
     - before legalization and the SRAM branches
   * - 10k
     - whole stage: tree, SRAM branches, legalization, balancing
     - 469 to 496 ps, 2,174 pads; setup +0.13 ps, hold -2.6 ps after repair,
       2,778 hold buffers
     - each SRAM branch's wire loaded a trunk net (57.6 fF), and the final
       balance padded the whole tree up to the registers below it
   * - 10l
     - 10k with the SRAM branches' first repeater at the tree net's driver,
       the tree legalized before each balance
     - 402.6 to 430.1 ps, 2,058 pads; setup +0.37 ps, hold +0.08 ps after
       repair, 1,109 hold buffers
     - trunk nets of eight children carried up to 61 fF, their buffers took
       55 to 78 ps
   * - 10m
     - 10l's tree with trunk levels of four (balancing not yet applied)
     - 279.3 to 391.4 ps
     -
   * - 10n
     - 10l's tree with trunk and branch levels of six (balancing not yet
       applied)
     - 300.6 to 378.3 ps
     - kept for the stage

On the placed database of place-9 (second freeze), two more trials of the
whole stage up to its balancing:

.. list-table::
   :header-rows: 1

   * - trial
     - change from cts-11
     - before padding
     - after padding
   * - 10o
     - balanced once, after the SRAM branches and legalization
     - 337.3 to 412.6 ps
     - 773 pads
   * - 10p
     - 10o with the root buffer at the clock pin
     - 328.1 to 403.4 ps
     - 377.0 to 405.1 ps, 801 pads

cts-11 balanced twice and ended at 392 to 421 ps with 1,176 pads; the stage
now works as 10p.

The two changes that decided the structure were the gate clones and the
larger repeater spacing: a gate that drives its own cluster of at most 20
registers takes the place of a leaf buffer, so every register is the same
number of stages from the port, and the trunk of eight per level has fewer
stages than any binary trunk that was tried. After 10k the SRAM branch takes
its first repeater at the driver of the tree net that it hangs on, so the
wire to the SRAM no longer loads the registers' branch, and the tree is
legalized before it is balanced. 10l brought the skew to 27.5 ps and the hold
buffers to 1,109 (6,706 in cts-9), but its insertion of 430 ps is over the
400 ps bar; levels of six (10n) start 23 ps earlier than levels of eight
before any padding, and the stage now uses them. All figures here rest on
wires estimated from placement, not on extraction.
