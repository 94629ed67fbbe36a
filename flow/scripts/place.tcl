# Ganymede-PTO placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 1.0

# Swap every flop for its scan twin
# SDFH has the DFFHQN's CLK, D and QN plus SE and SI, so each flop is rebuilt
# in place under its own name with the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    lappend scan_flops $flop
}
puts "flow: [llength $scan_flops] flops swapped for scan flops"

# Find the pin that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a scan input back through buffers to the flop or scan_in port
# that drives it
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set from [driver $net]
        if {$from eq ""} break
        set inst [$from getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list flop [$inst getName]]
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return {none {}}
}

# List the flop names of each chain from scan_in to scan_out
proc scan_chains {block} {
    set successors {}
    set heads {}
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [scan_source [[$inst findITerm SI] getNet]] kind source
        switch $kind {
            flop {
                if {[dict exists $successors $source]} {
                    error "$source drives the scan inputs of two flops"
                }
                dict set successors $source [$inst getName]
            }
            port {
                if {[dict exists $heads $source]} {
                    error "$source drives the scan inputs of two flops"
                }
                dict set heads $source [$inst getName]
            }
            default {
                error "the scan input of [$inst getName] comes from no flop or scan_in port"
            }
        }
        incr count
    }
    if {[dict size $heads] != 16} {
        error "found [dict size $heads] scan chain heads, expected 16"
    }
    set chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        if {![dict exists $heads "scan_in\[$chain\]"]} {
            error "scan_in\[$chain\] drives no scan input"
        }
        set flops [list [dict get $heads "scan_in\[$chain\]"]]
        while {[dict exists $successors [lindex $flops end]]} {
            lappend flops [dict get $successors [lindex $flops end]]
            if {[llength $flops] > $count} {
                error "chain $chain runs in a loop"
            }
        }
        lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last
        if {$kind ne "flop" || $last ne [lindex $flops end]} {
            error "chain $chain ends on [lindex $flops end], but scan_out\[$chain\] is driven from '$last'"
        }
        lappend chains $flops
    }
    return $chains
}

# Take the chains of the base revision
# Both revisions ship from one scan-inserted netlist, so the trimmed revision
# connects the same flops in exactly the order that the base's clock tree
# stage left, and not by its own placement. Any other order would be a change
# of logic against the base. The chains are read before placement, so that a
# missing or different base fails at once.
if {$::env(FLOW_REVISION) eq "trim"} {
    set base_file [file join $::env(FLOW_BASE_BUILD) 5_cts.odb]
    if {![file exists $base_file]} {
        error "$base_file is missing, and the base revision's chains are read from it"
    }
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_file
    set base_names [scan_chains [[$base_db getChip] getBlock]]
    odb::dbDatabase_destroy $base_db

    set unchained {}
    foreach flop $scan_flops {
        dict set unchained [$flop getName] $flop
    }
    set base_chains {}
    set chain 0
    foreach names $base_names {
        set flops {}
        foreach name $names {
            if {![dict exists $unchained $name]} {
                error "chain $chain of the base holds $name, which is no scan flop here"
            }
            lappend flops [dict get $unchained $name]
            dict unset unchained $name
        }
        lappend base_chains $flops
        incr chain
    }
    if {[dict size $unchained]} {
        error "[dict size $unchained] scan flops are on no chain of the base, [lindex [dict keys $unchained] 0] first"
    }
    puts "flow: every scan flop is on a chain of $base_file"
}

global_connect
read_constraints $::env(FLOW_SDC)

# Register each SRAM's read data beside its pins
# Each bit of a bank port's read word and of a lane's RTT word is a flop in the
# row of its SRAM output pin, just past the macro's keep-out on the pin side,
# and stays there through global placement. Without them the port's logic of
# the outer banks was drawn toward the wheel, past its own SRAM.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_spot {y_pin x_from direction width} {
    global rows taken
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row y0 y1 x0 x1 orient site
        if {$y_pin < $y0 || $y_pin >= $y1 || $x_from < $x0 - 4000 || $x_from > $x1 + 4000} continue
        set x [expr {$direction > 0 ? max($x_from, $x0) : min($x_from, $x1) - $width}]
        set x [expr {$x0 + ($direction > 0 ? int(ceil(($x - $x0) / double($site))) : int(floor(($x - $x0) / double($site)))) * $site}]
        for {set step 0} {$step < 40} {incr step} {
            set clear 1
            foreach span [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                }
            }
            if {$clear && $x >= $x0 && $x + $width <= $x1} {
                dict lappend taken $y0 [list $x [expr {$x + $width}]]
                return [list $x $y0 $orient]
            }
            set x [expr {$x + $direction * $site}]
        }
    }
    return {}
}
set anchored 0
set anchors {}
for {set bank 0} {$bank < 8} {incr bank} {
    foreach {macro register bits} [list u_port.u_dl_sram.u_macro u_port.read_word 64 u_lane.u_rtt_sram.u_macro u_lane.rtt23 63] {
        set sram [$block findInst "g_bank\\\[$bank\\\].$macro"]
        set sram_box [$sram getBBox]
        for {set bit 0} {$bit < $bits} {incr bit} {
            set output [$sram findITerm "rd_out\[$bit\]"]
            set flop ""
            foreach iterm [[$output getNet] getITerms] {
                set name [string map {\\ {}} [[$iterm getInst] getName]]
                if {[string first "g_bank\[$bank\].$register\[$bit\]" $name] == 0} {
                    set flop [$iterm getInst]
                }
            }
            if {$flop eq ""} {
                error "bank $bank $register bit $bit is not on rd_out\[$bit\]"
            }
            set pin [$output getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set east [expr {[$pin xMax] == [$sram_box xMax]}]
            set width [[$flop getMaster] getWidth]
            set from [expr {$east ? [$sram_box xMax] + 2 * $dbu : [$sram_box xMin] - 2 * $dbu}]
            set spot [free_spot $y $from [expr {$east ? 1 : -1}] $width]
            if {![llength $spot]} {
                error "no row beside [$sram getName] for [$flop getName]"
            }
            lassign $spot x row_y orient
            $flop setOrient $orient
            $flop setLocation $x $row_y
            $flop setPlacementStatus LOCKED
            lappend anchors $flop
            incr anchored
        }
    }
}
puts "flow: $anchored SRAM read registers placed beside their pins"

# Set the placement density from the cells and the rows
# A fixed target of 0.60 packed the cells into a lens around the centre and
# left the ends of the block nearly empty. The target is the cells' share of
# the row area with 10 points of room for repair and the clock tree, so that
# the cells spread over the whole length of the core.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [format %.3f [expr {$placed_area / $row_area + 0.10}]]
puts [format "flow: cells fill %.1f%% of the rows, placement density %s" [expr {100.0 * $placed_area / $row_area}] $density]

# Place globally, driven by timing
# A quick placement without timing serves the checks in CI, where the
# timing-driven passes would take most of an hour.
if {[info exists ::env(FLOW_PLACE_MODE)] && $::env(FLOW_PLACE_MODE) eq "quick"} {
    global_placement -density $density
} else {
    global_placement -timing_driven -density $density
}


# Stitch the chains
# Flops on clk form chains 0 to 14 and the ring_clk flops form chain 15. A
# clock is traced back through gates and buffers to its port.
proc source_port {net} {
    set key [$net getId]
    if {![info exists ::clock_ports($key)]} {
        set ::clock_ports($key) [trace_port $net]
    }
    return $::clock_ports($key)
}
proc trace_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set from [driver $net]
        if {$from eq ""} {
            return ""
        }
        set inst [$from getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
set domain {}
set core_flops {}
set ring_flops {}
foreach flop $scan_flops {
    set clock [source_port [[$flop findITerm CLK] getNet]]
    dict set domain $flop $clock
    switch $clock {
        clk      { lappend core_flops [list $flop {*}[$flop getLocation]] }
        ring_clk { lappend ring_flops [list $flop {*}[$flop getLocation]] }
        default  { error "[$flop getName] is clocked from '$clock'" }
    }
}

# Tell a synchronizer's first stage by its data, which comes from the other
# clock's flops or from a raw reset
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    set clock [dict get $::domain $flop]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n ring_rst_n}}]
        }
        set from [driver $net]
        if {$from eq ""} {
            return 0
        }
        set inst [$from getInst]
        if {[dict exists $::domain $inst]} {
            return [expr {[dict get $::domain $inst] ne $clock}]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Move a synchronizer's first stage away from the chain's end
proc clear_end {chain flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} break
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Connect the flops from scan_in to scan_out in the order given
proc stitch {chain flops} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$flop getName]_scan_out"]
            $output connect $net
        }
    }
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net

    # Remove the tie and buffers that drove the port before
    while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads]} break
        set from [driver $tied]
        set next NULL
        if {$from ne ""} {
            set inst [$from getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tied
        set tied $next
    }
}

if {$::env(FLOW_REVISION) eq "trim"} {
    # Stitch the base revision's chains
    set chain 0
    foreach flops $base_chains {
        stitch $chain $flops
        incr chain
    }

    # Check the stitched chains against the base's
    set chain 0
    foreach stitched [scan_chains $block] flops $base_chains {
        set names [lmap flop $flops {$flop getName}]
        if {[llength $stitched] != [llength $names]} {
            error "chain $chain holds [llength $stitched] flops, the base's [llength $names]"
        }
        if {$stitched ne $names} {
            error "chain $chain differs from the base's in its order"
        }
        incr chain
    }
    puts "flow: 16 chains in the base's order, [join [lmap flops $base_chains {llength $flops}] {, }] flops"
} else {
    # Stitch by location
    # Flops on clk fill chains 0 to 14 as horizontal bands, each running from
    # the west edge to the east.
    set core_chains 15
    set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
    set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set band [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set band [lsort -integer -index 1 $band]
        stitch $chain [clear_end $chain [lmap entry $band {lindex $entry 0}]]
    }
    stitch 15 [clear_end 15 [lmap entry [lsort -integer -index 1 $ring_flops] {lindex $entry 0}]]
    puts "flow: 16 chains, $length flops at most on clk and [llength $ring_flops] on ring_clk"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "flow: removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Give every tied pin a tie cell of its own
# Synthesis leaves one TIELO and one TIEHI for the whole design, and a tie net
# across the die breaks the slew limit (4.8 ns on 66 pins).
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode
# get their buffers by name.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach name {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $name] getNet] getName] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Repair slew, capacitance and fanout
# The resizer leaves nets under case analysis alone, so scan_en and test_mode
# are released for the repair and held low again afterwards, as in function.
# Otherwise scan_en would drive all scan flops and clock gates from one buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
# The SRAM read registers are released afterwards, so that later stages may
# move them a little when they legalize.
detailed_placement
foreach flop $anchors {
    $flop setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $build_dir/4_place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} >> $timing_report
report_worst_slack -max
report_tns

# List the worst paths with their logic levels
set paths_report [open $build_dir/4_place_paths.rpt w]
puts $paths_report [format "%8s %6s  %-56s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set levels [llength [lsort -unique [lmap pin [lrange $pins 1 end] {get_full_name [$pin instance]}]]]
    puts $paths_report [format "%8.1f %6d  %-56s %s" [sta::time_sta_ui [$path_end slack]] $levels \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $paths_report

# Count the cells and their threshold voltages
set cells 0
set fast 0
set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr fast }
    if {[string match SDFH* $name]} { incr flops }
}
puts [format "flow: %d cells, %d scan flops, %.1f%% SLVT" $cells $flops [expr {100.0 * $fast / $cells}]]

write_db $build_dir/4_place.odb
puts "flow: wrote $build_dir/4_place.odb"

# Take a picture without the supply nets
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
puts "flow: wrote $build_dir/place.png"
