# Libraries and checks shared by the flow stages

set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set build_dir $::env(FLOW_BUILD)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeram7_64x28.lef]

suppress_message STA 1212

# Read the libraries, LVT then SLVT
# Stages up to placement read the slow corner alone. A stage that repairs hold
# sets corners to {slow fast} before it sources this file. The sequential
# library comes first, so the session's units are its ps and fF. The SRAMs have
# only a typical view, which serves every corner under the SDC's derate.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
    set pvt [dict get {slow SS typical TT fast FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
        }
    }
    read_liberty {*}$scope $lib_dir/fakeram_256x64.lib
    read_liberty {*}$scope $lib_dir/fakeram7_64x28.lib
}

# Read an SDC, failing on any name that matches nothing
proc read_constraints {file} {
    set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach getter $getters {
        rename ::$getter ::flow_$getter
        proc ::$getter {args} [string map [list GETTER $getter] {
            set options [lrange $args 0 end-1]
            if {"-of_objects" ni $options} {
                foreach pattern [lindex $args end] {
                    if {![llength [::flow_GETTER {*}$options -quiet $pattern]]} {
                        error "GETTER $pattern matches nothing"
                    }
                }
            }
            set found [::flow_GETTER {*}$args]
            if {![llength $found]} {
                error "GETTER $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach getter $getters {
        rename ::$getter {}
        rename ::flow_$getter ::$getter
    }
    if {$failed} {
        error "$file: $message"
    }
    puts "flow: read $file"
}

# Fail on an unconstrained endpoint or an unclocked register
proc check_constraints {} {
    set report [file join $::build_dir check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
    set lines [split [string trim [read [set channel [open $report]]]] "\n"]
    close $channel
    if {[llength $lines] && [lindex $lines 0] ne ""} {
        puts [join [lrange $lines 0 40] "\n"]
        error "check_setup found [llength $lines] lines of problems, see $report"
    }
    puts "flow: constraints complete"
}

# Fail on a supply pin that is on no net, or a supply net that is not one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {$open < 20} { puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "flow: every supply pin is connected"
}

# Fail on a signal net of two or more pins that has no global route
proc check_global_routes {} {
    set missing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            if {$missing < 10} { puts "flow: [$net getName] has no global route" }
            incr missing
        }
    }
    if {$missing} {
        error "$missing nets have no global route"
    }
    puts "flow: every net has a global route"
}
