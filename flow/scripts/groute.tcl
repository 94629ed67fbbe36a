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

write_db $build_dir/6_1_route.odb
puts "flow: wrote $build_dir/6_1_route.odb"
