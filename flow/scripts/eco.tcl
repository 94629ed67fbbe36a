# Ganymede-PTO routed ECO

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/7_droute.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Extract the routed design
# The platform has one set of extraction rules, and the parasitics go to each
# corner by a SPEF of their own, since one read serves only one corner. The
# routed database is extracted in a session of its own (extract.tcl): this
# session routes again, and extraction here would take the router's patch
# shapes off every wire. The ECO's result is extracted the same way, from the
# database that it writes.
proc read_corners {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
set before_spef $build_dir/8_eco_before.spef
exec env FLOW_EXTRACT_DB=$build_dir/7_droute.odb FLOW_EXTRACT_SPEF=$before_spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_corners $before_spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Repair what the routed parasitics show
# Three classes of miss are left on the routed database (signoff-2): the slew
# of the scan enable's nets at the clock gates' and flops' SE pins, which the
# earlier repairs never saw because scan_en is held at 0 by case analysis;
# hold on a few input ports' first flops by a few picoseconds; and setup by a
# few picoseconds on the command unit's paths into bank 0's queue. The repairs
# run with scan_en and test_mode free, on the extracted parasitics of the
# routed nets; the nets that they create or change are estimated from their
# placement, so that the resizer does not route the design again after each
# step.
#
# The fill is taken out to make room for the new cells: the plain fill cells
# alone hold only one or two sites each, where no buffer fits (all 131 new
# cells of the first try failed to legalize). The fill goes back after the
# detailed route. Its decap cells carry M1 inside the cell, and the detailed
# route has no wire on M1 (droute-3: 0 um), only vias onto the cells' pins,
# so the decaps land under no routed wire. The incremental route is opened
# before the repairs, so that it records every changed net. Unchanged cells
# are locked while the new ones are legalized, the wires of every net with a
# new, resized or moved cell are removed, and those nets are routed
# again. With nothing to repair the database passes through unchanged.
set slew_before [sta::max_slew_violation_count]
puts "flow: $slew_before pins over their slew limit with scan_en held at 0"
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_free [sta::max_slew_violation_count]
puts "flow: $slew_free pins over their slew limit with scan_en free"
set_case_analysis 0 [get_ports {scan_en test_mode}]

if {$hold_slack < 0 || $setup_slack < 0 || $slew_free > 0} {
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    source [file join [file dirname [info script]] fill.tcl]
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
            dict unset placed [$inst getName]
            incr removed
        }
    }
    remove_fillers
    puts "flow: $removed fill and decap cells taken out"
    global_route -start_incremental
    est::set_parasitics_src placement

    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {[catch {repair_timing -setup -setup_margin 0 -verbose} message]} {
        puts "flow: setup repair stopped early: $message"
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
        puts "flow: hold repair stopped early: $message"
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: $moved new, resized or moved cells; [dict size $touched] nets routed again"
    global_route -end_incremental

    # Route only the changed nets
    # The database still holds the guides of every net from the first global
    # route, and the detailed router routes every net that has guides: with
    # them the ECO's route assigned tracks to 940,000 wires (eco-6). The guides
    # of the nets that keep their wires are taken off.
    set unguided 0
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
        if {[llength [$net getGuides]]} {
            $net clearGuides
            incr unguided
        }
    }
    puts "flow: guides taken off $unguided nets that keep their wires"
    detailed_route -output_drc $build_dir/8_eco_drc.rpt -verbose 1
    fill_rows
    global_connect
    check_placement -verbose
    check_supplies
    puts "flow: [detailed_route_num_drvs] routing violations left"
}
write_db $build_dir/8_eco.odb
puts "flow: wrote $build_dir/8_eco.odb"

# Time the result on its own extraction
set after_spef $build_dir/8_eco_after.spef
exec env FLOW_EXTRACT_DB=$build_dir/8_eco.odb FLOW_EXTRACT_SPEF=$after_spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_corners $after_spef
puts [format "flow: after the ECO setup slack %.1f ps, hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_case_analysis [get_ports {scan_en test_mode}]
puts "flow: [sta::max_slew_violation_count] pins over their slew limit with scan_en free"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report timing at both corners
set timing_report $build_dir/8_eco_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
