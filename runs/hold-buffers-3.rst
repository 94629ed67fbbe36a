Run hold-buffers-3: why the trimmed revision carries twice the base's hold buffers
==================================================================================

Question: on the RTL of 8f0a1fe the base revision's layout (``make-4``)
carries 1,687 hold buffers by its stage logs and the trimmed revision's
(``trim-make-4``) 3,153. What do the 1,466 more delay?

Run: scratch OpenROAD sessions (2 threads) on ``build/flow/final.odb``
(``make-4``) and ``build/trim/final.odb`` (``trim-make-4``), 2026-12-29
16:40 to 16:50, with the two scripts at the end of this record (not flow
stages, not kept under ``scripts/``). Every cell named ``hold*`` is counted
(1,714 and 3,190: 27 and 37 more than the logs' RSZ-0032 counts, not
traced). A chain is a run of such buffers, each driving the next; its head
is the cell or port that drives the first one, its ends the pins that the
last ones drive. A scan link is the connection from a flop's output to the
SI pin of the next flop of its chain, through hold buffers if any.

.. code-block:: text

                                        base (make-4)   trimmed (trim-make-4)
   hold buffers                                 1,714           3,190
   chains                                       1,090           2,095
   chain heads: flop / logic / port       623 / 228 / 239  1,609 / 236 / 250
   ends: flop -> SI of a flop                     413           1,394
   ends: flop -> D of a flop                        5               5
   ends: flop -> logic                            212             235
   ends: logic -> D / SI of a flop           145 / 15        145 / 14
   ends: logic -> logic                            69              79
   ends: port -> logic                            239             250
   longest chain (buffers)                          5               5
   scan links on one clock net                 16,650          10,068
     of them with hold buffers                      0               0
   scan links across clock nets                 3,233           9,689
     of them with hold buffers                    413           1,394

Every category but one is within 30 of the base's. The difference is the
scan links: 981 more chains end on an SI pin, and every scan link with a
hold buffer joins two flops on different clock nets, in both revisions.
The trimmed revision stitches its chains in the base's order (so that its
netlist is the base's; placement stage, ``place.tcl``), but places and
builds its own clock tree in the lower core, so 9,689 of its scan links
cross from one clock net to another, three times the base's 3,233; across
a clock net the skew between the two leaves stands against the scan flop's
hold time alone, and the hold repair buffers it.

What this points to, not tried: the order is fixed, since any other order
would change the logic against the base, so the remedy lies in the trimmed
revision's tree stage, which could cluster each chain's neighbours onto one
leaf where the placement allows; that reruns the trimmed revision from its
clock tree.

The scripts, as run (``DB=... openroad -no_init -no_splash -exit -threads 2``):

.. code-block:: tcl

   # scratch: classify hold buffers of a final database
   read_db $::env(DB)
   set block [ord::get_db_block]
   proc is_hold {inst} { return [string match "hold*" [$inst getName]] }
   proc kind {inst} {
     set m [[$inst getMaster] getName]
     if {[is_hold $inst]} { return hold }
     if {[[$inst getMaster] isBlock]} { return sram }
     if {[string match "*DFF*" $m] || [string match "SDF*" $m]} { return flop }
     if {[string match "ICG*" $m]} { return icg }
     return logic
   }
   proc out_net {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } } ; return "" }
   proc in_net {inst} { foreach it [$inst getITerms] { if {[$it isInputSignal]} { return [$it getNet] } } ; return "" }
   set n 0; set heads {}; array set ends {}; array set headk {}
   foreach inst [$block getInsts] {
     if {![is_hold $inst]} continue
     incr n
     set inet [in_net $inst]
     # driver of input net
     set drv ""
     foreach it [$inet getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
     if {$drv ne "" && [is_hold $drv]} continue
     # chain head
     if {$drv eq ""} { set hk port } else { set hk [kind $drv] }
     incr headk($hk)
     # follow chain
     set front [list $inst]; set len 0
     while {[llength $front]} {
       set next {}
       foreach b $front {
         incr len
         foreach it [[out_net $b] getITerms] {
           if {[$it isInputSignal]} {
             set i [$it getInst]
             if {[is_hold $i]} { lappend next $i } else {
               set k "$hk -> [kind $i] [[$it getMTerm] getName]"
               if {[kind $i] eq "logic"} { set k "$hk -> logic" }
               incr ends($k)
             }
           }
         }
         foreach bt [[out_net $b] getBTerms] { incr ends("$hk -> port") }
       }
       set front $next
     }
     lappend lens $len
   }
   puts "hold buffers $n, chains [llength $lens]"
   foreach k [lsort [array names headk]] { puts "head $k: $headk($k)" }
   foreach k [lsort [array names ends]] { puts "end $k: $ends($k)" }
   set s 0; foreach l $lens { incr s $l }
   puts "buffers in chains $s, longest [lindex [lsort -integer $lens] end]"

.. code-block:: tcl

   # scratch: scan links (Q/QN of a flop to SI of the next) by clock leaf, and how many carry hold buffers
   read_db $::env(DB)
   set block [ord::get_db_block]
   proc clknet {inst} { set it [$inst findITerm CLK]; if {$it eq "NULL" || $it eq ""} {return ""}; return [[$it getNet] getName] }
   set same 0; set diff 0; set same_h 0; set diff_h 0
   foreach inst [$block getInsts] {
     set si [$inst findITerm SI]
     if {$si eq "NULL" || $si eq ""} continue
     set net [$si getNet]; if {$net eq "NULL"} continue
     # walk back through hold buffers
     set buffered 0; set drv ""
     while 1 {
       set drv ""
       foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
       if {$drv eq "" || ![string match "hold*" [$drv getName]]} break
       set buffered 1
       foreach it [$drv getITerms] { if {[$it isInputSignal]} { set net [$it getNet] } }
     }
     if {$drv eq "" || [$drv findITerm CLK] eq "NULL"} continue
     if {[clknet $drv] eq [clknet $inst]} { incr same; incr same_h $buffered } else { incr diff; incr diff_h $buffered }
   }
   puts "scan links on one clock net: $same ($same_h with hold buffers); across clock nets: $diff ($diff_h with hold buffers)"
