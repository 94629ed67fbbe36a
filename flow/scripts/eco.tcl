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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Repair what the routed parasitics show
# Hold repair runs with scan_en and test_mode free, as in global routing.
# Unchanged cells are locked while the new and resized ones are legalized, and the nets that changed are routed again. With nothing to
# repair the database passes through unchanged.
if {$setup_slack < 0 || $hold_slack < 0} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 5 -verbose
    }
    if {$hold_slack < 0} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_timing -hold -hold_margin 5 -verbose
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    set unchanged {}
    dict for {name master} $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $build_dir/8_eco_drc.rpt -verbose 1
    global_connect
    check_supplies
    puts "flow: [detailed_route_num_drvs] routing violations left"

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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
