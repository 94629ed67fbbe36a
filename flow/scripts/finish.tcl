# Ganymede-PTO finishing

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_ROUTED)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill what is still open in the rows
source [file join [file dirname [info script]] fill.tcl]
fill_rows

# Connect and check
global_connect
check_placement -verbose
check_supplies

# Count the cells
set counts [dict create logic 0 macros 0 taps 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getName] {
        DECAP* - FILLER* { dict incr counts fill }
        TAPCELL*         { dict incr counts taps }
        default          { dict incr counts [expr {[$master isBlock] ? "macros" : "logic"}] }
    }
}
puts "finish: [dict get $counts logic] logic cells, [dict get $counts macros] macros,\
    [dict get $counts taps] taps, [dict get $counts fill] fill cells"

write_def $build_dir/final.def
puts "finish: wrote $build_dir/final.def"

# Write the netlists
# Taps, fill and decaps have no signal pins and stay out of final.v. The LVS
# netlist keeps them with every supply pin.
set physical_cells {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signal_pins]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
puts "finish: wrote $build_dir/final.v and $build_dir/final_pg.v"

# Write the functional constraints as applied to this layout
# Placement estimates of the wires serve only to pick the reference registers
# of the port budgets, nearest the mean clock arrival.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
write_sdc -no_timestamp $build_dir/final.sdc
puts "finish: wrote $build_dir/final.sdc"

write_db $build_dir/final.odb
puts "finish: wrote $build_dir/final.odb"

# Take a picture of the routed design without the supply nets and fill
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/final.png
puts "finish: wrote $build_dir/final.png"
