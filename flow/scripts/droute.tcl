# Ganymede-PTO detailed routing

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/6_groute.odb
check_global_routes
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill the rows before routing
source [file join [file dirname [info script]] fill.tcl]
fill_rows
check_placement -verbose

# Route in detail on M2 to M7
# ASAP7 has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $build_dir/7_droute_drc.rpt \
    -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations left"

write_db $build_dir/7_droute.odb
puts "flow: wrote $build_dir/7_droute.odb"
