# Ganymede-PTO repairs on global-route parasitics

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/6_1_route.odb
if {![grt::have_routes]} {
    error "6_1_route.odb holds no global routes"
}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Time every net on its global route, then estimate changed nets by placement
# With global-route parasitics as the source, the resizer routes the whole
# design again after each inserted buffer, which made hold repair take about a
# minute for every 10 buffers. The routed nets keep their global-route
# parasitics here, including every clock net, whose routes set the skew that
# hold repair works against. Only the nets that a repair creates or changes are
# estimated from their placement, until the incremental route below gives them
# routes.
estimate_parasitics -global_routing
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/6_1_route_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/6_1_route_setup.rpt

# Repair slew and capacitance, then setup, then hold, in two rounds
# The incremental route is opened first, so that it records every net that the
# repairs create or change and routes them when it is closed. Opened only after
# the repairs, it left about 2,000 new nets without routes. Hold repair runs
# with scan_en and test_mode free, so the chains' shift paths and the reset
# bypass are repaired with the functional paths.
#
# The repairs judge the nets that they change by placement, and the routes
# that those nets then get are longer: in grepair-6 one round ended at +0.03 ps
# of setup and +5.0 ps of hold on its own estimate, and at -37.1 ps and
# -25.8 ps once every net had its route. The second round starts from the
# routes of the first, so it repairs what those routes show.
foreach round {1 2} {
    if {$round > 1} {
        estimate_parasitics -global_routing
        est::set_parasitics_src placement
        puts "flow: repair round $round starts at setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 5 -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # Legalize and route the changed nets
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/6_congestion_repair$round.rpt
}
check_placement -verbose
check_global_routes
global_connect
check_supplies

# Report timing at both corners on global-route parasitics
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
