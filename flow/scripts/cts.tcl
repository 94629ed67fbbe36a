# Ganymede-PTO clock tree

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
read_constraints $::env(FLOW_SDC)

# Estimate clock wires on M5
# The platform's default clock wire is far more resistive than M5, where the
# tree's trunks are routed.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own with a
# latency of its choosing. They go back on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set srams $inst [$pin getNet]
    $pin disconnect
}
puts "flow: [dict size $srams] SRAM clock pins taken off the tree"

# Build the clock trees
# Each tree is built level by level from its registers up to its port. The
# sinks of a level are split in halves across their longer side, again and
# again, until each group is small enough for one buffer, which then stands at
# the group's centre. Ungated registers go in clusters of at most 20 within
# 30 um under a BUFx12 leaf buffer. A clock gate drives its own cluster in the
# place of a leaf buffer, and is cloned for each further cluster of its
# group. Branch buffers take six leaves, and BUFx24 trunk buffers six
# branches each, up to one root buffer at the port. With eight a level, the
# trunk nets carried up to 61 fF of wire and their buffers took 55 to 78 ps.
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - $dbu}] \
            [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + $dbu}]]
    }
}
proc inside_core {x y} {
    global core_box macro_boxes dbu
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set move [lindex [lsort -real -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
        set x [expr {$x + [lindex $move 1]}]
        set y [expr {$y + [lindex $move 2]}]
    }
    set x [expr {min(max($x, [$core_box xMin] + $dbu), [$core_box xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core_box yMin] + $dbu), [$core_box yMax] - 2 * $dbu)}]
    return [list [expr {int($x)}] [expr {int($y)}]]
}
proc sink_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The SRAM row
# The SRAMs stand in one row across the block, between the north and south
# bands of logic. Over an SRAM only M5 to M7 are free, and M6, the one
# horizontal layer of them, carries the buses between the banks. A tree net
# that joins sinks on both sides of the row in one group put its buffer at the
# group's centre, in a channel between SRAMs, and its wires then crossed the
# row along its length: on the trimmed revision's global routes one such net
# went round through the south band on M4 and took 145.6 ps against 48.0 ps
# estimated (trim-route-1). So every level's sinks are split at the row's
# middle first, each band gets a tree of its own, and only the root net,
# at the clock port, crosses the row, upright, on the vertical layers.
set row_bottom 1e12
set row_top -1e12
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getHeight] > 20 * $dbu} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
if {$row_top < $row_bottom} {
    error "no SRAM row found"
}
set row_middle [expr {($row_bottom + $row_top) / 2}]
set split_at_row 1
puts [format "flow: SRAM row from %.3f to %.3f um, trees split at %.3f um" \
    [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}] [expr {$row_middle / double($dbu)}]]

# Split sinks {iterm x y} into groups of at most size, each within span um
# of width plus height, and on one side of the SRAM row's middle
proc split_sinks {sinks size span} {
    if {$::split_at_row} {
        set south {}
        set north {}
        foreach sink $sinks {
            if {[lindex $sink 2] < $::row_middle} {
                lappend south $sink
            } else {
                lappend north $sink
            }
        }
        if {[llength $south] && [llength $north]} {
            return [concat [split_sinks $south $size $span] [split_sinks $north $size $span]]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span * $::dbu || [llength $sinks] == 1} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set parts [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
    set half [expr {int(round(double(($parts + 1) / 2) * [llength $sinks] / $parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

# Drive each group of sinks from a new buffer on the sinks' net
set tree_count 0
proc buffer_groups {net sinks size span master_name prefix} {
    global block db tree_count
    set master [$db findMaster $master_name]
    set inputs {}
    foreach group [split_sinks $sinks $size $span] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        lassign [inside_core [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]] x y
        set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$tree_count"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${prefix}_net_$tree_count"]
        $branch setSigType CLOCK
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr tree_count
    }
    return $inputs
}

proc build_tree {port} {
    global block db
    set root [[$block findBTerm $port] getNet]
    set registers {}
    set gates {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [list $iterm {*}[sink_xy $iterm]]
        } else {
            error "$port drives [$inst getName]/[[$iterm getMTerm] getName], which is neither a register nor a clock gate"
        }
    }

    # Clone each gate for every cluster of its registers
    # A gate drives its registers directly, so that gated and ungated
    # registers are the same number of stages from the port, with the gate in
    # the place of a leaf buffer. A group larger than one cluster gets a clone
    # of its gate, on the same enables, for each further cluster, and every
    # gate stands at the centre of its cluster. Every gate is sized to ICGx4,
    # whose delay is near a leaf buffer's and whose slew at 20 clock pins
    # stays within the limit.
    set level {}
    set gated 0
    set clones 0
    set strong_gate [$db findMaster ICGx4_ASAP7_75t_L]
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[sink_xy $iterm]]
            }
        }
        incr gated [llength $sinks]
        set first 1
        foreach group [split_sinks $sinks 20 30] {
            if {$first} {
                set cell $gate
                set first 0
            } else {
                set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clones"]
                foreach pin {ENA SE} {
                    [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set branch [odb::dbNet_create $block "[$output getName]_clone_$clones"]
                $branch setSigType CLOCK
                [$cell findITerm GCLK] connect $branch
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $branch
                }
                [$cell findITerm CLK] connect $root
                incr clones
            }
            $cell swapMaster $strong_gate
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            lassign [inside_core [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend level [list [$cell findITerm CLK] $x $y]
        }
    }

    # Leaf buffers of the ungated registers, then branch buffers over all leaves
    set leaves [buffer_groups $root $registers 20 30 BUFx12_ASAP7_75t_L clock_leaf]
    set level [buffer_groups $root [concat $leaves $level] 6 120 BUFx16f_ASAP7_75t_L clock_branch]
    puts "flow: $port has [llength $registers] ungated registers on [llength $leaves] leaf buffers,\
        [llength $gates] clock gates with $clones clones over $gated registers"

    # Upper levels up to one root buffer at the port
    # The root, the one buffer whose net crosses the SRAM row, takes the tops
    # of both bands' trees.
    while {[llength $level] > 1} {
        set ::split_at_row [expr {[llength $level] > 6}]
        set level [buffer_groups $root $level 6 1000 BUFx24_ASAP7_75t_L clock_trunk]
    }
    set ::split_at_row 1

    # Move the root buffer to the clock pin
    # The port's own driver then sees no wire, which took 9 ps off the tree.
    set top [[lindex $level 0 0] getInst]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lassign [inside_core [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] x y
    $top setLocation $x $y
    puts "flow: $port tree built with $::tree_count buffers so far"
}

foreach port {clk ring_clk} {
    build_tree $port
}

# Buffer the tree's long wires
# BUFx16f repeaters at most 70 um apart keep the slew at every tree pin within
# the 60 ps limit at the typical corner. At 90 um one trunk net of ring_clk in
# the trimmed outline reached 65 ps at a branch buffer 80 um from its driver.
# Only BUFx16f is offered, since the resizer would pick small buffers whose
# slew breaks the limit on the next wire.
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells BUFx16f_ASAP7_75t_L]
repair_clock_nets -max_wire_length 70
unset_dont_use [get_lib_cells BUF*]
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
write_db $build_dir/5_1_tree.odb

# Balance the register clock arrivals
# The builder balances the gated branches against the ungated ones only
# coarsely, and the wire buffers above shift some branches further. Each
# branch whose registers arrive early is padded with BUFx2 delay buffers ahead
# of its driver, as high in the tree as the registers below allow, until every
# register is clocked within a few picoseconds of the latest one at the slow
# corner. Padding only adds delay, so the latest branch sets the insertion.
source [file join [file dirname [info script]] clock_tree.tcl]
proc balance_clocks {} {
    foreach port {clk ring_clk} {
        for {set round 1} {$round <= 4} {incr round} {
            set plan [clock_pad_plan $port "round $round"]
            foreach step $plan {
                clock_pad_driver {*}$step
            }
            puts "flow: $port round $round padded [llength $plan] drivers, $::clock_pad_count delay buffers in all"
            estimate_parasitics -placement
            if {![llength $plan]} break
        }
    }
}


# Hang each SRAM on an early branch
# A fakeram needs 50 ps of hold on every input at every corner. Its clock pin
# goes on a new buffer fed from a net of the ungated register tree, chosen so
# that the SRAM is clocked at least 40 ps before the registers that drive it at
# the fast corner, which covers the hold with their clock-to-output. A branch
# is chosen from the arrival at its driver, with 12 ps for the new buffer.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc early_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL"} {
        error "[$iterm getName] has no clock arrival"
    }
    return [sta::time_sta_ui [$path arrival]]
}
proc distance {from to} {
    lassign [$from getAvgXY] found x1 y1
    lassign [$to getAvgXY] found x2 y2
    return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}
sta::worst_slack_cmd max

# Collect the ungated tree, from the clock port through buffers only
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set from [driver_of $net]
    if {$from ne "NULL"} {
        dict set tree $net [list $from [early_arrival $from]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
puts "flow: [dict size $tree] nets in the ungated clock tree"

# Find the registers that drive each SRAM's inputs, and the SRAM's target
set targets {}
dict for {sram old_net} $srams {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set earliest {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend earliest [early_arrival $clock]
        }
    }
    if {![llength $earliest]} {
        error "[$sram getName] has no register at its inputs"
    }
    dict set targets $sram [expr {[tcl::mathfunc::min {*}$earliest] - 40.0}]
}

# Insert the branch buffers at the SRAM clock pins
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffers {}
set hung 0
dict for {sram old_net} $srams {
    set buffer [odb::dbInst_create $block $buffer_master "clock_early_buffer_$hung"]
    set pin_box [[$sram findITerm clk] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block "clock_early_net_$hung"]
    $early_net setSigType CLOCK
    [$buffer findITerm Y] connect $early_net
    [$sram findITerm clk] connect $early_net
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
    dict set buffers $sram $buffer
    incr hung
}

# Choose the nearest branch that is early enough, with a margin for the wire
# that grows by 10 ps a round for each SRAM that is still late. A branch that
# lies more than 60 um from the SRAM is carried there by BUFx12 repeaters at
# most 60 um apart, each counted at 16 ps, so that no clock wire is long enough
# to break the clock slew limit. Each SRAM keeps the latest branch that met its
# target, or else the earliest it can reach, and one that is far too early is
# padded below. Hold repair makes up what an SRAM still lacks. The first
# repeater stands at the branch's driver, so the branch carries no wire to the
# SRAM: its own registers were slowed by that load, and the balance then
# padded the whole tree to them.
set repeater_master [$db findMaster BUFx12_ASAP7_75t_L]
set repeater_pitch 60.0
set repeater_delay 16.0
set repeaters {}
set repeater_count 0
proc hang {sram net} {
    global block buffers repeaters repeater_master repeater_pitch repeater_count dbu tree
    set buffer [dict get $buffers $sram]
    set input [$buffer findITerm A]
    if {[dict exists $repeaters $sram]} {
        $input disconnect
        foreach inst [dict get $repeaters $sram] {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
        }
    }
    dict set repeaters $sram {}
    $input disconnect
    lassign [dict get $tree $net] from arrival
    set count [expr {int([distance $from $input] / $repeater_pitch) + 1}]
    lassign [$from getAvgXY] found x0 y0
    lassign [$input getAvgXY] found x1 y1
    set source $net
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i - 1) / $count}]
        set inst [odb::dbInst_create $block $repeater_master "clock_early_repeater_$repeater_count"]
        $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        $inst setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "clock_early_repeater_net_$repeater_count"]
        $wire setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $wire
        set source $wire
        dict lappend repeaters $sram $inst
        incr repeater_count
    }
    $input connect $source
}
set late [dict keys $srams]
set chosen {}
for {set round 1} {$round <= 6 && [llength $late]} {incr round} {
    set margin [expr {10.0 * $round}]
    foreach sram $late {
        set buffer [dict get $buffers $sram]
        set best ""
        set best_distance 1e9
        set earliest ""
        set earliest_arrival 1e9
        dict for {net driver} $tree {
            lassign $driver from arrival
            set length [distance $from [$buffer findITerm A]]
            set reach [expr {$arrival + $repeater_delay * (int($length / $repeater_pitch) + 1)}]
            set latest [expr {[dict get $targets $sram] - 12.0 - $margin}]
            if {$reach <= $latest && $length < $best_distance} {
                set best $net
                set best_distance $length
            }
            if {$reach < $earliest_arrival} {
                set earliest $net
                set earliest_arrival $reach
            }
        }
        if {$best eq ""} {
            if {[dict exists $chosen $sram]} continue
            set best $earliest
        }
        hang $sram $best
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set late {}
    dict for {sram buffer} $buffers {
        set arrival [early_arrival [$sram findITerm clk]]
        set net [lindex [dict get $repeaters $sram] 0]
        set net [expr {$net eq "" ? [[$buffer findITerm A] getNet] : [[$net findITerm A] getNet]}]
        set limit [dict get $targets $sram]
        if {![dict exists $chosen $sram]} {
            dict set chosen $sram [list $net $arrival]
        } else {
            set kept [lindex [dict get $chosen $sram] 1]
            if {$kept > $limit ? $arrival < $kept : $arrival <= $limit && $arrival > $kept} {
                dict set chosen $sram [list $net $arrival]
            }
        }
        if {$arrival > [dict get $targets $sram]} {
            lappend late $sram
        }
    }
    puts "flow: round $round with a $margin ps wire margin leaves [llength $late] SRAMs late"
}
dict for {sram branch} $chosen {
    hang $sram [lindex $branch 0]
}
puts "flow: $repeater_count repeaters made, [llength [concat {*}[dict values $repeaters]]] kept on the SRAM branches"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Pad an SRAM that came out too early
# A branch much earlier than needed would break the hold of the registers that
# take the SRAM's read data, so buffers are put in series ahead of its branch
# buffer, about 15 ps each at the fast corner, until it lies within 30 ps of
# its target.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set padding 0
for {set round 1} {$round <= 4} {incr round} {
    set added 0
    dict for {sram buffer} $buffers {
        set early [expr {[dict get $targets $sram] - 30.0 - [early_arrival [$sram findITerm clk]]}]
        if {$early <= 0} continue
        set input [$buffer findITerm A]
        for {set count [expr {max(1, int($early / 15.0))}]} {$count > 0} {incr count -1} {
            set delay [odb::dbInst_create $block $delay_master "clock_early_delay_$padding"]
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block "clock_early_delay_net_$padding"]
            $net setSigType CLOCK
            [$delay findITerm A] connect [$input getNet]
            $input disconnect
            [$delay findITerm Y] connect $net
            $input connect $net
            set input [$delay findITerm A]
            incr padding
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
puts "flow: $padding delay buffers pad the SRAM branches"

# Report each SRAM against its target
# An SRAM that stays later than its target keeps less hold margin at its
# inputs, which the hold repair below makes up.
set late_count 0
dict for {sram buffer} $buffers {
    set arrival [early_arrival [$sram findITerm clk]]
    set target [dict get $targets $sram]
    puts [format "flow: %s clocked at %.1f ps, target %.1f ps" [$sram getName] $arrival $target]
    if {$arrival > $target} {
        incr late_count
    }
}
puts "flow: $late_count SRAMs are clocked later than their targets"
detailed_placement

# Balance the registers on the legal placement
# The tree is balanced once, after its buffers and the SRAM branches stand
# legally. Pads put in before that were moved by the legalizer and added
# 14 ps to the latest branch, and the SRAMs' targets come from the
# registers' arrivals before padding, which only leaves them earlier.
estimate_parasitics -placement
balance_clocks
detailed_placement

# Bring the SRAMs into one window below their registers
# The balance has moved the registers later, each branch by its own amount,
# and the SRAMs' branches with them only where they share it (see
# sram_window_plan in clock_tree.tcl).
set clock_pad_prefix clock_sram_pad
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
    set plan [sram_window_plan "after the balance, round $round"]
    if {![llength $plan]} break
    foreach step $plan {
        clock_pad_driver {*}$step
    }
    estimate_parasitics -placement
}
sram_window_plan "after their pads"
set clock_pad_prefix clock_pad
detailed_placement

# Reorder the chains in the base revision only
# The trimmed revision keeps the chains that its placement copied from the
# base, because a reorder by its own clock branches would change the logic of
# the frozen netlist, which both revisions ship from.
if {$::env(FLOW_REVISION) ne "trim"} {
    # Reorder the scan chains by clock branch
    # Each chain keeps its flops, its ends and its last flop, which placement chose
    # clear of any synchronizer. The others are grouped by the leaf net of the tree
    # that clocks them, groups run from west to east, and each flop's scan input is
    # taken straight from its new predecessor. Neighbours on one leaf net share their
    # clock, so few shift paths need hold buffers. Buffers left driving nothing are
    # removed.
    proc scan_source {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [list port $net]
            }
            set from [driver_of $net]
            if {$from eq "NULL"} {
                return [list none $net]
            }
            set inst [$from getInst]
            if {[$inst findITerm SI] ne "NULL"} {
                return [list flop $inst]
            }
            set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
            if {[llength $inputs] != 1} {
                return [list none $net]
            }
            set net [[lindex $inputs 0] getNet]
        }
        return [list none $net]
    }
    set successor {}
    set heads {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [scan_source [$inst findITerm SI]] kind source
        switch $kind {
            flop { dict set successor $source $inst }
            port { lappend heads $inst }
            none { error "the scan input of [$inst getName] comes from no flop or port" }
        }
    }
    if {[llength $heads] != 16} {
        error "found [llength $heads] scan chain heads, expected 16"
    }
    set reordered 0
    set released {}
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $successor [lindex $chain end]]} {
            lappend chain [dict get $successor [lindex $chain end]]
        }
        set head_net [[$head findITerm SI] getNet]
        set last [lindex $chain end]
        set groups {}
        foreach flop [lrange $chain 0 end-1] {
            dict lappend groups [[$flop findITerm CLK] getNet] $flop
        }
        set ordered {}
        dict for {net flops} $groups {
            set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
            set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
            lappend ordered [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $flops]
        }
        set order {}
        foreach group [lsort -real -index 0 $ordered] {
            lappend order {*}[lindex $group 1]
        }
        lappend order $last
        set net $head_net
        foreach flop $order {
            set input [$flop findITerm SI]
            if {[$input getNet] ne $net} {
                lappend released [$input getNet]
                $input disconnect
                $input connect $net
                incr reordered
            }
            set net [[$flop findITerm QN] getNet]
        }
    }
    set removed 0
    while {[llength $released]} {
        set net [lindex $released 0]
        set released [lrange $released 1 end]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend released $input
        incr removed
    }
    puts "flow: $reordered scan inputs reconnected, $removed idle buffers removed"
} else {
    puts "flow: scan chains kept in the base revision's order"
}

# Time the ports against the built tree
# Sourcing the SDC again moves each port budget onto the register nearest the
# mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# Hold is repaired with scan_en and test_mode free, so the chains' shift paths
# and the reset bypass get their delay here too. The scan flops' hold checks
# at SI hold in function as well, since the library gives them no condition.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -placement
set timing_report $build_dir/5_cts_timing.rpt
report_clock_skew > $timing_report
report_worst_slack -max >> $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/5_cts.odb
puts "flow: wrote $build_dir/5_cts.odb"
