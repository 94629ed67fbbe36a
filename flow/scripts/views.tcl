# Ganymede-PTO hand-off views

set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set views_dir $build_dir/views
set corner $::env(FLOW_VIEW_CORNER)
file mkdir $views_dir
suppress_message STA 1212

# Read one corner's libraries
# A session holds a single corner, because with several loaded the timing
# model of the fast corner takes the slow clock-to-output.
set lib_dir $platform_dir/lib/NLDM
switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    default { error "FLOW_VIEW_CORNER is '$corner', not slow or fast" }
}
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
puts "views: $corner corner, $process libraries"

read_db $build_dir/final.odb
set design [[ord::get_db_block] getName]

# Extract the parasitics
# ASAP7 has one set of extraction rules, so both corners get the same RC. An
# early abstract from an unrouted database can take placement estimates
# instead, and then has no SPEF.
set spef $views_dir/${design}_$corner.spef
file delete $spef
if {[info exists ::env(FLOW_VIEW_PARASITICS)] && $::env(FLOW_VIEW_PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "views: wires estimated from placement, no SPEF written"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef]} {
        error "extraction found no routed net in $build_dir/final.odb"
    }
    read_spef $spef
    puts "views: wrote $spef"
}

# Read the functional constraints without input drivers
# write_timing_model would count a driving cell into every arc from an input
# (25 ps on ASAP7), so the model takes ideal inputs and the top level adds
# its own drivers.
set channel [open $::env(FLOW_SDC)]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints "" constraints]
set view_sdc $build_dir/${design}_${corner}_ideal_inputs.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
puts "views: read $::env(FLOW_SDC) with $dropped set_driving_cell lines left out"

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"
}
