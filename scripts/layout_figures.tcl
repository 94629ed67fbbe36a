# Layout figures and their limits

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting LAYOUT_DB build/flow/final.odb]
set utilization_target [setting LAYOUT_UTILIZATION 50.0]
set utilization_tolerance [setting LAYOUT_UTILIZATION_TOLERANCE 2.0]
set netlist [setting LAYOUT_NETLIST build/flow/results/asap7/ganymede_pto/base/1_synth.v]
set slvt_limit [setting LAYOUT_SLVT_LIMIT 32.0]
set flop_skew_limit [setting LAYOUT_FLOP_SKEW_PS 60.0]
set sram_skew_limit [setting LAYOUT_SRAM_SKEW_PS 60.0]
set insertion_limit [setting LAYOUT_INSERTION_PS 400.0]
set slew_limit [setting LAYOUT_CLOCK_SLEW_PS 60.0]
set slew_corner [setting LAYOUT_CLOCK_SLEW_CORNER typical]
set build_dir [setting LAYOUT_BUILD build/checks/layout]
file mkdir $build_dir

set failures 0
proc figure {name value unit verdict} {
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "layout_figures: %-54s %16s %-3s  %s" $name $value $unit $verdict]
}
proc judge {ok} {
    return [expr {$ok ? "PASS" : "FAIL"}]
}

# Read the slow and typical libraries, then the database
# The SRAMs have only a typical view, which serves both corners.
if {![file exists $database]} {
    puts "layout_figures: no database at $database"
    exit 1
}
suppress_message STA 1140
suppress_message STA 1212
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners {slow typical}
define_corners {*}$corners
foreach corner $corners {
    set pvt [dict get {slow SS typical TT} $corner]
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas by kind
# Fill and decap cells (class CORE SPACER) count as empty core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        }
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
        }
        CORE_SPACER {
        }
        default {
            set logic_area [expr {$logic_area + $area}]
            incr logic_cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt_cells
            }
        }
    }
}

# Sum the frozen scan-inserted netlist
# The specification's utilization counts the synthesized netlist with every
# flop as its scan twin, and the macros, over the layout's core. Cells that
# placement, the tree and the repairs added are reported, not judged.
if {![file exists $netlist]} {
    puts "layout_figures: no netlist at $netlist"
    exit 1
}
set netlist_area 0.0
set netlist_cells 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\($} $line -> name]} continue
    regsub {^DFFHQNx} $name SDFHx name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts "layout_figures: the netlist's cell $name is not in the libraries"
        exit 1
    }
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr netlist_cells
}
close $channel
if {!$netlist_cells} {
    puts "layout_figures: no cell read from $netlist"
    exit 1
}

# Judge utilization and the SLVT share
set utilization [expr {100.0 * $netlist_area / $core_area}]
set layout_utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
figure "core area" [format %.1f $core_area] um2 info
figure "scan-inserted netlist, $netlist_cells cells and macros" [format %.1f $netlist_area] um2 info
figure "standard cells, taps, macros in the layout" [format "%.1f %.1f %.1f" $logic_area $tap_area $macro_area] um2 info
figure "utilization of the netlist ($low to $high %)" [format %.2f $utilization] % \
    [judge [expr {$utilization >= $low && $utilization <= $high}]]
figure "utilization of the layout with taps" [format %.2f $layout_utilization] % info
if {$logic_cells == 0} {
    figure "SLVT share" - % FAIL
} else {
    set slvt [expr {100.0 * $slvt_cells / $logic_cells}]
    figure "SLVT share of $logic_cells cells (at most $slvt_limit %)" [format %.2f $slvt] % \
        [judge [expr {$slvt <= $slvt_limit}]]
}

# Propagate the clocks over extracted or estimated parasitics
# A database with detailed wiring is extracted, one without is estimated from
# placement, and the report says which.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc [setting LAYOUT_SDC constraints/ganymede_pto.sdc]
set_propagated_clock [all_clocks]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
if {$wired} {
    set spef [file join $build_dir layout_figures.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    figure "parasitics" extracted "" info
} else {
    estimate_parasitics -placement
    figure "parasitics" "placement estimate" "" info
}
sta::worst_slack_cmd max

# Walk each clock's network from its port
# Buffers, inverters and clock gates pass the clock on. Register and SRAM
# clock pins end it, and any other load is listed with the tree's pins.
proc network {clock} {
    set tree {}
    set flops {}
    set srams {}
    set others {}
    set pins [get_property $clock sources]
    while {[llength $pins]} {
        set next {}
        foreach driver $pins {
            lappend tree $driver
            set driver_name [get_full_name $driver]
            if {[llength [get_ports -quiet $driver_name]]} {
                set nets [get_nets -quiet $driver_name]
            } else {
                set nets [get_nets -quiet -of_objects $driver]
            }
            foreach net $nets {
                foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set inst [$load instance]
                    set master [[sta::sta_to_db_inst $inst] getMaster]
                    set name [$master getName]
                    if {[$master isBlock]} {
                        lappend srams $load
                        lappend tree $load
                    } elseif {[string match ICG* $name] || [regexp {^(BUF|INV|HB|CKINV)} $name]} {
                        if {[string match ICG* $name] && [get_property $load lib_pin_name] ne "CLK"} {
                            lappend others $load
                            continue
                        }
                        lappend tree $load
                        lappend next {*}[get_pins -of_objects $inst -filter "direction==output"]
                    } elseif {[get_property $load is_register_clock]} {
                        lappend flops $load
                        lappend tree $load
                    } else {
                        lappend others $load
                        lappend tree $load
                    }
                }
            }
        }
        set pins $next
    }
    return [list $tree $flops $srams $others]
}

# Read one pin's rising clock arrival at a corner, in ps
proc arrival {pin corner clock} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
            && $scene eq $corner && $name eq $clock} {
            set time [expr {[$path arrival] * 1e12}]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

proc spread {pins corner clock} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $corner $clock]
        if {$time eq ""} {
            return [list [get_full_name $pin] {}]
        }
        lappend times $time
    }
    return [list "" [lsort -real $times]]
}

set reached {}
set sram_pins 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [network $clock] tree flops srams others
    figure "$clock_name tree pins, registers, SRAMs, others" \
        "[llength $tree] [llength $flops] [llength $srams] [llength $others]" "" info
    foreach pin $flops {
        dict set reached [get_full_name $pin] 1
    }
    incr sram_pins [llength $srams]
    if {![llength $flops]} {
        figure "$clock_name registers" 0 "" FAIL
        continue
    }
    foreach corner $corners {
        set scene [sta::find_scene $corner]

        # Judge insertion delay and skew at the registers
        lassign [spread $flops $corner $clock_name] missing times
        if {$missing ne ""} {
            figure "$clock_name $corner: no arrival at $missing" - "" FAIL
            continue
        }
        set first [lindex $times 0]
        set last [lindex $times end]
        figure "$clock_name $corner register insertion (at most $insertion_limit)" \
            [format "%.1f-%.1f" $first $last] ps [judge [expr {$last <= $insertion_limit}]]
        figure "$clock_name $corner register skew (at most $flop_skew_limit)" \
            [format %.1f [expr {$last - $first}]] ps [judge [expr {$last - $first <= $flop_skew_limit}]]

        # Judge the SRAM clock pins
        if {[llength $srams]} {
            lassign [spread $srams $corner $clock_name] missing times
            if {$missing ne ""} {
                figure "$clock_name $corner: no arrival at $missing" - "" FAIL
            } else {
                set first [lindex $times 0]
                set last [lindex $times end]
                figure "$clock_name $corner SRAM insertion (at most $insertion_limit)" \
                    [format "%.1f-%.1f" $first $last] ps [judge [expr {$last <= $insertion_limit}]]
                figure "$clock_name $corner SRAM skew (at most $sram_skew_limit)" \
                    [format %.1f [expr {$last - $first}]] ps [judge [expr {$last - $first <= $sram_skew_limit}]]
            }
        }

        # Find the slowest transitions on the tree
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $tree {
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
            }
            if {$slew > $slew_limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$corner eq $slew_corner} {
            set verdict [judge [expr {$worst <= $slew_limit}]]
            set limit " (at most $slew_limit)"
        } else {
            set verdict info
            set limit ""
        }
        figure "$clock_name $corner clock pin slew$limit" [format %.1f $worst] ps $verdict
        puts "layout_figures:     slowest at $worst_pin, $over of [llength $tree] pins over $slew_limit ps"
    }
}

# Check that a clock reaches every register and SRAM
set registers [all_registers -edge_triggered -clock_pins]
if {![llength $registers]} {
    figure "registers seen by the timer" 0 "" FAIL
}
set unreached {}
foreach pin $registers {
    set name [get_full_name $pin]
    if {![dict exists $reached $name] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend unreached $name
    }
}
figure "register clock pins on no clock tree" [llength $unreached] "" [judge [expr {![llength $unreached]}]]
foreach name [lrange $unreached 0 4] {
    puts "layout_figures:     $name"
}
figure "SRAM clock pins on a clock tree (of $macros)" $sram_pins "" [judge [expr {$sram_pins == $macros}]]

if {$failures} {
    puts "layout_figures: FAIL, $failures figures missed or could not be measured"
    exit 1
}
puts "layout_figures: PASS"
