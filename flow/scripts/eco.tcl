# Ganymede-PTO routed ECO

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/7_droute.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Extract the routed design
# The platform has one set of extraction rules, and the parasitics go to each
# corner by a SPEF of their own, since one read serves only one corner.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}
extract_corners 8_eco_before
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Find tie cells that drive more than one pin
# Synthesis leaves one TIELO for every constant bit of the design, and a tie
# cell spread over the die misses the slew limit by far.
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 2} {
            lappend tie_nets [$net getName]
        }
    }
}
puts "flow: [llength $tie_nets] tie cells drive more than one pin"

# Repair what the routed parasitics show
# The routed nets keep their extracted parasitics, and the nets that a repair
# creates or changes are estimated from their placement, so that the resizer
# does not route the design again after each step. The incremental route is
# opened before the repairs, so that it records every changed net. Unchanged
# cells are locked while the new ones are legalized, the wires of every net
# with a new, resized or moved cell are removed, and those nets are routed
# again. The fill is taken out for the repairs and put back before the route.
# With nothing to repair the database passes through unchanged.
#
# Setup is not repaired here. The setup misses come from clock skew between
# gated and ungated branches, which sizing cannot remove, and repair_timing
# -setup on the routed database stopped with RSZ-0074 (a net whose kept global
# route misses pins), with and without rebuffering. Hold repair runs with
# scan_en and test_mode free, as in global routing, and what it has inserted
# is kept if it stops on the same error.
if {$hold_slack < 0 || [llength $tie_nets]} {
    source [file join [file dirname [info script]] fill.tcl]
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    est::set_parasitics_src placement

    # Give every tied pin a tie cell of its own
    if {[llength $tie_nets]} {
        repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
        repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
        foreach name $tie_nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    # Repair hold
    if {$hold_slack < 0} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
            puts "flow: hold repair stopped early: $message"
        }
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    fill_rows
    check_placement -verbose
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/8_eco_drc.rpt -verbose 1
    global_connect
    check_supplies
    puts "flow: [detailed_route_num_drvs] routing violations left"

    extract_corners 8_eco_after
    puts [format "flow: after the ECO setup slack %.1f ps, hold slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Report timing at both corners
set timing_report $build_dir/8_eco_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report

write_db $build_dir/8_eco.odb
puts "flow: wrote $build_dir/8_eco.odb"
