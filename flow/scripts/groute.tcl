# Ganymede-PTO global routing

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/5_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Take the non-default rules off the clock nets
# The tree builder gives its root nets double spacing. On this long block the
# global router then gave them up one net at a time, each time routing the
# whole design again, and made no progress in an hour.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route globally on M2 to M7
# Half of the tracks of M2, M3, M5 and M7 are held back for the detailed
# router's pin access and vias. M4 and M6 hold back 30%, because the buses
# between the banks and the centre run along the block, so the horizontal
# layers carry nearly all of the overflow.
set_global_routing_layer_adjustment M2-M7 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M6 0.3
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_congestion.rpt -verbose

# Repair on global-route parasitics
# The nets that the repairs touch are routed again incrementally. Hold repair
# runs with scan_en and test_mode free, so the chains' shift paths and the
# reset bypass are repaired with the functional paths.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -global_routing
set timing_report $build_dir/6_groute_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/6_groute.odb
puts "flow: wrote $build_dir/6_groute.odb"
