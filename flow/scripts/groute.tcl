# Ganymede-PTO global routing

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/5_cts.odb
source $platform_dir/setRC.tcl
# Clock nets above the leaves route on M6 and M7, the least resistive layers
# of the stack, where the long trunk nets also meet the least crowding. With
# M4 to M7 the trunk nets took detours (clock_trunk_net_610: 315 um routed for
# 174 um of half perimeter) and came out up to 55 ps slower than the placement
# estimate that their pads were balanced against. On M6 and M7 the registers'
# spread on global routes fell from 101.6 to 93.4 ps and the worst clock slew
# from 237 to 188 ps at SS (groute-8 against groute-6, tree of cts-12). The
# leaf nets route on the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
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
#
# The trimmed revision has 11% fewer horizontal tracks for the same buses.
# With the base's adjustments its route left 731 overflows, nearly all
# horizontal, in the tiles beside the centre gap (trim-place-3); with M4 and
# M6 holding back 20% it ended without overflow after 22 extra iterations
# (trim-route-1).
set_global_routing_layer_adjustment M2-M7 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M6 0.3
#
# In the trimmed revision the congestion iterations pushed long nets of the
# timing-critical paths onto M2: a 4-load net of the command unit's context
# into bank 0's SRAM write data took 116 um of M2, and the path missed setup
# by 129 ps after the repairs on global routes (trim-route-2). Giving the
# worst 10% of nets by slack preference in the congestion iterations
# (-critical_nets_percentage 10) changed nothing: the same wire to the
# micrometre and the same clock arrivals (trim-route-3). There the layer
# assignment weighs each net's resistance against its slack
# (-resistance_aware).
#
# The base revision routes resistance-aware too. Without it, its tree split
# at the SRAM row had its clk registers at 355.2 to 419.4 ps on global routes
# before the pads and 401.5 to 434.2 ps after them (cts-15, groute-10), past
# the plan's 400 ps, where the trimmed revision's resistance-aware route gave
# 328.3 to 375.3 ps before its pads (trim-route-4).
set critical {-resistance_aware}
if {$::env(FLOW_REVISION) eq "trim"} {
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M6 0.2
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_congestion.rpt -verbose {*}$critical

# Balance the registers' clock arrivals on the global routes
# The tree stage balances the registers on the placement estimate of the clock
# wires. The trunk nets' routes are longer than that estimate by different
# amounts, so on global routes the clk registers spread over about 100 ps
# again. Each round here times the clock nets on their global routes, plans
# the delay pads for every early branch at once, inserts them, legalizes and
# routes the changed nets; the next round measures the result on the new
# routes. Only pads are added, so the latest branch sets the insertion. The
# pads bring no register more than 120 ps past the earliest arrival of the
# first round: on the base's routes the registers spread over about 100 ps
# before the pads, and a branch later than that has a route to mend, not a
# tree to pad.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_pad_prefix clock_route_pad
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -global_routing
    set plan {}
    foreach port {clk ring_clk} {
        if {$round == 1} {
            clock_pad_plan $port "on global routes before the pads"
            set clock_ceiling($port) [expr {$clock_plan_earliest($port) + 120.0}]
        }
        lappend plan {*}[clock_pad_plan $port "on global routes, round $round" $clock_ceiling($port)]
    }
    if {![llength $plan]} break
    global_route -start_incremental
    foreach step $plan {
        clock_pad_driver {*}$step
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/6_congestion_pads.rpt
    puts "flow: round $round padded [llength $plan] tree cells, $clock_pad_count delay buffers in all"
}

# Bring the SRAMs into one window below their registers again, on the global
# routes and after the registers' pads
set clock_pad_prefix clock_route_sram_pad
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set plan [sram_window_plan "on global routes, round $round"]
    if {![llength $plan]} break
    global_route -start_incremental
    foreach step $plan {
        clock_pad_driver {*}$step
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/6_congestion_pads.rpt
}
estimate_parasitics -global_routing
foreach port {clk ring_clk} {
    clock_pad_plan $port "on global routes after the pads" $clock_ceiling($port)
}
sram_window_plan "on global routes after the pads"
check_placement -verbose
global_connect
check_supplies
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/6_1_route.odb
puts "flow: wrote $build_dir/6_1_route.odb"
