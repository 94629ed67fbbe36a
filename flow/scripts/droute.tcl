# Ganymede-PTO detailed routing

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/6_groute.odb
check_global_routes
set_routing_layers -signal M2-M7 -clock M6-M7

# Fill the rows before routing
source [file join [file dirname [info script]] fill.tcl]
fill_rows
check_placement -verbose

# Route in detail on M2 to M7
# ASAP7 has no antenna rules, so no diodes are inserted. The router stops after
# 20 of its iterations: on this design the count of violations stopped falling
# by the seventh, each later iteration took 1.5 to 2.7 minutes, and the
# database is written only at the end, so what is left goes to the routed ECO
# and the routing check. At 12 threads the router took 46 GB of the machine's
# 47 GB; the flow's default is 8.
detailed_route -output_drc $build_dir/7_droute_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations left"

write_db $build_dir/7_droute.odb
puts "flow: wrote $build_dir/7_droute.odb"
