# Ganymede-PTO repairs on global-route parasitics

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/6_1_route.odb
if {![grt::have_routes]} {
    error "6_1_route.odb holds no global routes"
}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Route the trimmed revision globally again in this session
# The repairs' incremental routes below, in a session that opens a saved
# database, route their nets against more room than the global route
# allowed: in the trimmed revision they added about 2,000 M6 crossings of the
# macro row, up to 93 guides per 6 um at bank 3's deadline SRAM pin edge
# where the global route had left 64 (trim-grepair-1), and the detailed route
# left 30 violations there (trim-droute-2). After a global route of the whole
# design in this session the incremental routes see its congestion. With M4
# and M6 holding back 20%, as the global-route stage does, the repairs' nets
# then detoured and setup fell to -273.6 ps (trim-grepair-1); with 10%, the
# route closed after 5 extra iterations, no SRAM edge carried more than 67
# M6 guides per 6 um, and the repairs ended at setup -17.0 ps and hold
# +5.0 ps (trim-grepair-2). The detailed route had taken up to 90 per 6 um
# at the other edges. The base revision keeps the stage's routes.
if {$::env(FLOW_REVISION) eq "trim"} {
    set_global_routing_layer_adjustment M2-M7 0.5
    set_global_routing_layer_adjustment M4 0.1
    set_global_routing_layer_adjustment M6 0.1
    global_route -congestion_iterations 50 -verbose -resistance_aware
    puts "flow: trimmed revision routed globally again, M4 and M6 holding back 10%"
}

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
#
# Slew and capacitance are repaired with scan_en and test_mode free as well:
# held at 0, their nets carry no transition, so the repairs left the nets of
# scan_en unbuffered, and in signoff-2 685 of its pins saw up to 0.747 ns at
# SS against the limit of 0.32 ns.
#
# Input ports get 10 ps more hold margin than the registers. Their first flops
# met hold by 5 ps on global routes and missed it by up to 4.3 ps at FF once
# routed and extracted (signoff-2), since the port's wire is the whole path.
# The margin is a minimum input delay of -10 ps during hold repair; the SDC's
# 0 is restored after it.
#
# Slew and capacitance aim 20% below their limits. The nets of scan_en's
# buffer tree, up to 83 loads over 60 to 132 um, met the slew limit on this
# stage's estimate and missed it once routed and extracted: 88 pins at SS up to
# 0.367 ns against 0.32 ns (signoff-5), which the routed ECO's repair on the
# placement estimate did not move.
set slew_margin 20
set ring_data_inputs [get_ports {ring_in_valid ring_in_data* scan_in[15]}]
set core_data_inputs {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en test_mode ring_in_valid scan_in[15]}} continue
    if {[string match ring_in_data* $name]} continue
    lappend core_data_inputs $port
}
proc flow_input_hold_delay {delay} {
    set_input_delay {*}[at_mean_arrival clk] -min $delay $::core_data_inputs
    set_input_delay {*}[at_mean_arrival ring_clk] -min $delay $::ring_data_inputs
}
puts "flow: [llength $core_data_inputs] clk and [llength $ring_data_inputs] ring_clk data inputs get the input hold margin"
foreach round {1 2} {
    if {$round > 1} {
        estimate_parasitics -global_routing
        est::set_parasitics_src placement
        puts "flow: repair round $round starts at setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    }
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
    flow_input_hold_delay -10
    repair_timing -hold -hold_margin 5 -verbose
    flow_input_hold_delay 0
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
