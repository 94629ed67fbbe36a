# Ganymede-PTO routed ECO
#
# Two rounds run with this script. The first (FLOW_ECO_ROUND=1, the default)
# repairs the detailed route, 7_droute.odb, into 8_eco.odb, and routes the
# whole design again; the second (FLOW_ECO_ROUND=2) repairs what that route
# left, on 8_eco.odb, into 9_eco.odb, and routes only the nets that it
# changes when it can. Its files carry the stage's name (8_eco_* or 9_eco_*).

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
switch $eco_round {
    1 { set eco_input 7_droute; set eco_stage 8_eco; set eco_tag eco }
    2 { set eco_input 8_eco; set eco_stage 9_eco; set eco_tag eco2 }
    default { error "FLOW_ECO_ROUND is '$eco_round', not 1 or 2" }
}
puts "flow: ECO round $eco_round, $eco_input.odb to $eco_stage.odb"
read_db $build_dir/$eco_input.odb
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
set before_spef $build_dir/${eco_stage}_before.spef
exec env FLOW_EXTRACT_DB=$build_dir/$eco_input.odb FLOW_EXTRACT_SPEF=$before_spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_corners $before_spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Input ports get 10 ps more hold margin than the registers. Their first flops
# met hold by 5 ps on global routes and missed it by up to 4.3 ps at FF once
# routed and extracted (signoff-2), since the port's wire is the whole path;
# after the routed ECO, which gave them no such margin, one port missed by
# 0.7 ps at FF where the ECO's own timing read +4.2 ps (signoff-8, ack0_data[38]
# into the intake register). The port budgets count from the register nearest
# the mean clock arrival (the SDC's at_mean_arrival), which sign-off picks on
# its own extraction, so the flow's reference pin is a few picoseconds off.
# The margin is a minimum input delay of -10 ps during hold repair; the SDC's
# 0 is restored after it. The lists are made after the SDC is read.
#
# grepair.tcl holds the same lists and procedure: a change to that script
# reruns it and every stage after it, so the two copies become one shared
# file when that stage next changes for a reason of its own.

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

# Hold at the input ports is judged with that margin, so that a port short of
# it brings the stage in and is repaired below
flow_input_hold_delay -10
set port_hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_input_hold_delay 0
puts [format "flow: hold slack %.1f ps with the input ports' 10 ps margin" $port_hold_slack]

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
#
# The new nets are estimated from their placement, and their routes come out
# longer: eco-11 buffered 22 nets so and the slew count on its own extraction
# did not move (126 pins), with 88 pins over the limit at SS in signoff-5. So
# the slew and capacitance repairs here aim 20% below the limits. Even so,
# eco-12 left 27 pins over the limit on four long nets that the repair had
# judged on estimates, so the nets with a pin over its limit on the routed
# parasitics first have their loads above 80% of the limit split off behind
# buffers of their own (slew_split.tcl).
set flow_slew_margin 20
set slew_before [sta::max_slew_violation_count]
puts "flow: $slew_before pins over their slew limit with scan_en held at 0"
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_free [sta::max_slew_violation_count]
puts "flow: $slew_free pins over their slew limit with scan_en free"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Delay the clock of registers that capture late data
# The routed setup misses come from clock skew, not slow cells: on droute-4
# the conn_q[2] flop of the command unit is clocked 87.5 ps after the bank 0
# queue entries that capture its paths, and the resizer found one cell to
# change (eco-8). For each tree cell (clock gate or buffer) that clocks a
# register with a setup miss, delay pads go ahead of its clock input, enough
# whole pads to cover the worst miss below it and 5 ps more, but only where
# the paths that start at every register it clocks have that delay twice over
# in setup slack, since nothing in this stage can win setup back. The hold
# slack that the later clock takes from the registers' data and scan inputs
# and from a gate's enable is reported, and the hold repair below makes up
# any that falls short (on droute-4 the bank 0 entries' scan inputs keep 13
# ps, their data inputs 110 ps). A BUFx2 pad takes about 24 ps at the slow
# corner and less at the fast one, so the slow figure is the bound at both.
# Where the room is short, nothing is changed and the miss is reported.
#
# A miss at a clock gate's enable is met the same way, by pads ahead of the
# gate's own clock input, with the registers that the gate clocks as the ones
# whose room is checked: the gate's clock pin stands a stage above the
# registers that the balance aligns, and after the trimmed revision's first
# ECO the enables of u_wheel.u_pending.u_work_gate and its clones missed
# setup by up to 24.8 ps, which the setup repair had not met.
#
# The pads bring no register past 390 ps at SS, 10 ps inside the plan's
# insertion delay of 400 ps: the trimmed revision's first ECO, without the
# bound, put one or two pads (24 ps each) ahead of 30 tree cells, 21 of them
# bank 0's queue entry gates, on a tree whose latest register stood at
# 399.3 ps. A cell takes the whole pads that fit under the bound; what they
# cannot take is left to the setup repair, which on that ECO ended at +0.7 ps
# on its own estimate.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] slew_split.tcl]
set clock_pad_prefix clock_${eco_tag}_pad
set flow_insertion_bound 390.0

# The clock trunk in SLVT where the registers come late (clock_tree.tcl): the
# swap keeps every pin and wire, so its cells count as unchanged; a trunk
# cell resized for its input slew (the plan's 60 ps clock-pin slew, judged
# here at the slow corner) is changed with the repairs below.
lassign [clock_trunk_fast_vt clk $flow_insertion_bound 60.0] trunk_swapped trunk_resizes
if {$trunk_swapped} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "flow: with the trunk in SLVT setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
}
proc pin_slack {pin which} {
    set value [get_property $pin $which]
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return $value
}
proc delay_capture_clocks {} {
    set block [ord::get_db_block]
    set worst {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -unique_paths_to_endpoint] {
        set endpoint [get_property $path endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        if {$inst ne "NULL" && $inst ne "" && [$inst findITerm GCLK] ne "NULL"
            && [get_property $endpoint lib_pin_name] eq "ENA"} {
            # A clock gate's enable: the gate itself is the cell to delay
            set cell $inst
        } elseif {$inst eq "NULL" || $inst eq "" || ![is_register $inst]} {
            puts "flow: setup miss at [get_full_name $endpoint], not a register's or clock gate's pin"
            continue
        } else {
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
            dict set worst $cell $slack
        }
    }
    puts "flow: [dict size $worst] tree cells clock registers with setup misses"
    dict for {cell slack} $worst {
        set count [expr {int(ceil((5.0 - $slack) / $::clock_pad_step))}]
        set need [expr {2.0 * $count * $::clock_pad_step}]
        set least 1e9
        set hold 1e9
        set registers 0
        foreach iterm [[[clock_output $cell] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_register $inst]} {
                set least -1e9
                continue
            }
            incr registers
            foreach {mterm which} {D slack_min SI slack_min QN slack_max Q slack_max} {
                set pin [$inst findITerm $mterm]
                if {$pin eq "NULL"} continue
                set value [pin_slack [sta::find_pin [$pin getName]] $which]
                if {$which eq "slack_max"} {
                    set least [expr {min($least, $value)}]
                } else {
                    set hold [expr {min($hold, $value)}]
                }
            }
        }
        set enable [$cell findITerm ENA]
        if {$enable ne "NULL"} {
            set hold [expr {min($hold, [pin_slack [sta::find_pin [$enable getName]] slack_min])}]
        }
        set latest 0.0
        foreach iterm [[[clock_output $cell] getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                set latest [expr {max($latest, [late_arrival $iterm])}]
            }
        }
        set fit [expr {int(floor(($::flow_insertion_bound - $latest) / $::clock_pad_step))}]
        if {$fit <= 0} {
            puts [format "flow: no room to delay %s under the insertion bound (worst setup %.1f ps, latest register %.1f ps)" \
                [$cell getName] $slack $latest]
            continue
        }
        if {$fit < $count} {
            puts [format "flow: %s takes %d of %d pads under the insertion bound (latest register %.1f ps)" \
                [$cell getName] $fit $count $latest]
            set count $fit
            set need [expr {2.0 * $count * $::clock_pad_step}]
        }
        if {$least >= $need} {
            clock_pad_driver $cell $count
            puts [format "flow: %d delay pads ahead of %s (%d registers, worst setup %.1f ps, least setup after them %.1f ps, least hold before %.1f ps)" \
                $count [$cell getName] $registers $slack $least $hold]
        } else {
            puts [format "flow: no room to delay %s (worst setup %.1f ps, least setup after it %.1f ps of %.1f)" \
                [$cell getName] $slack $least $need]
        }
    }
}

# The net of a pin named as the detailed router prints it (instance, then
# '/', then the cell's pin; brackets escaped), or "" if there is none
proc eco_pin_net {name} {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set term [string range $name [expr {$split + 1}] end]
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\\[" "[" "\\\]" "]"} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# Nets to route again whatever the repairs change
# The detailed router's own count ends at 0, but the routing check of
# sign-off, which reads the routed nets back and checks them in strips, has
# found a violation between two nets that the router left (eco-12: an M3
# corner spacing between _012053_ and net14939). The second round takes the
# wires off the nets listed for the revision in flow/eco_reroute_<revision>.txt
# and routes them again with its changed nets.
set eco_reroute {}
set reroute_file [file join [file dirname [info script]] .. eco_reroute_$::env(FLOW_REVISION).txt]
if {$eco_round == 2 && [file exists $reroute_file]} {
    set channel [open $reroute_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend eco_reroute $line
    }
    close $channel
    puts "flow: [llength $eco_reroute] nets listed in $reroute_file to route again"
}

if {$hold_slack < 0 || $port_hold_slack < 0 || $setup_slack < 0 || $slew_free > 0 || [llength $trunk_resizes] || [llength $eco_reroute]} {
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
    foreach resize $trunk_resizes {
        lassign $resize inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }

    # Split the loads of nets that miss their slew limit on the routed
    # parasitics (slew_split.tcl), before the repairs that judge on estimates
    unset_case_analysis [get_ports {scan_en test_mode}]
    set split [split_slew_nets $::flow_slew_margin slew_${eco_tag}]
    puts "flow: $split buffers split the loads of nets over their slew limit"
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    delay_capture_clocks
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::flow_slew_margin -cap_margin $::flow_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # Setup repair removes no buffer: on the trimmed revision's routed
    # database its first move stopped it with GRT-0703 (no route segment at a
    # pin's position) before any endpoint was repaired, with 70 endpoints
    # left at -51.5 ps. It aims 5 ps above zero: the nets that the round
    # changes are judged on their placement estimate, and their routes took
    # 1.2 ps (eco-14) and 0.35 ps (eco-16, signoff-9, at a queue entry
    # gate's enable) from paths that the repair at zero had left met.
    if {[catch {repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose} message]} {
        puts "flow: setup repair stopped early: $message"
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    flow_input_hold_delay -10
    if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
        puts "flow: hold repair stopped early: $message"
    }
    flow_input_hold_delay 0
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
    foreach name $eco_reroute {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of the reroute list is not in the design"
        }
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: $moved new, resized or moved cells; [dict size $touched] nets routed again"
    global_route -end_incremental

    # Route the changed nets, or every net
    # The database still holds the guides of every net from the first global
    # route, and the detailed router routes every net that has guides: with
    # them the ECO's route assigned tracks to 940,000 wires (eco-6). So the
    # first route takes the guides off the nets that keep their wires and
    # routes only the changed ones. The route runs in a session of its own
    # (eco_route.tcl), so that this session can go on when it stops.
    #
    # On pins of unchanged flops the router stopped with DRT-1231, a pin
    # without an access point, in its third iteration, in both ECOs that got
    # that far (eco-9: an SI pin in bank 5; eco-10: an SI pin in bank 3), 36
    # minutes in at 8 threads. The remedy of 'signoff help closing', taking
    # that pin's net off too, needs a global route of the net, and the
    # incremental global router of a session that has not routed the whole
    # design gave it none (eco-10). The second route therefore takes every
    # wire off and keeps every guide, the other remedy that text names: a
    # whole detailed route of the repaired placement, on the global routes of
    # the first route stage and of the ECO's incremental route (about 75
    # minutes). FLOW_ECO_ROUTE=all goes to it at once.
    set guided_db $build_dir/${eco_stage}_guided.odb
    write_db $guided_db
    set routed_db $build_dir/${eco_stage}_routed.odb
    file delete -force $routed_db
    set routes {changed all}
    if {[info exists ::env(FLOW_ECO_ROUTE)] && $::env(FLOW_ECO_ROUTE) eq "all"} {
        set routes {all}
    }
    # The route of the changed nets stopped with DRT-1231 on the SE pin of a
    # flop that the ECO had not touched (eco-15, after eco-9 and eco-10), and
    # the whole route that then ran moved other nets over their slew limit
    # again (13 pins where the round had left none to repair). 'signoff help
    # closing' names the narrower remedy: route that pin's net again too.
    # The guided database keeps every net's guides from the first global
    # route, so such a net is routed on its own guides: each try writes the
    # list of nets to route, eco_route.tcl takes the guides off every other
    # net and the wires off the listed ones, and a DRT-1231 adds the pin's
    # net to the list, up to three times before the whole route.
    set route_nets [dict keys $touched]
    set tries 0
    while {[llength $routes]} {
        set wires [lindex $routes 0]
        set nets_file $build_dir/${eco_stage}_route_nets.txt
        set channel [open $nets_file w]
        puts $channel [join $route_nets "\n"]
        close $channel
        set route_log $build_dir/${eco_stage}_route_$wires.log
        if {$wires eq "changed" && $tries > 0} {
            set route_log $build_dir/${eco_stage}_route_changed_$tries.log
        }
        puts "flow: detailed route of the ECO, $wires nets ([llength $route_nets] listed), log $route_log"
        set failed [catch {exec env FLOW_ECO_PLACED=$guided_db FLOW_ECO_ROUTED=$routed_db \
            FLOW_ECO_WIRES=$wires FLOW_ECO_NETS=$nets_file FLOW_ECO_DRC=$build_dir/${eco_stage}_drc.rpt \
            openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $route_log \
            [file join [file dirname [info script]] eco_route.tcl] >@ stdout 2>@ stderr} message]
        if {!$failed && [file exists $routed_db]} {
            break
        }
        set channel [open $route_log]
        set text [read $channel]
        close $channel
        if {$wires eq "changed" && [regexp {net (\S+) of the route list has no guides} $text -> bare]} {
            puts "flow: net $bare of the route list has no guides; every net is routed again"
            set routes [lrange $routes 1 end]
            continue
        }
        set bare_list ""
        set violation_list ""
        regexp {flow: nets left without a wire: ([^\n]+)} $text -> bare_list
        regexp {flow: nets in routing violations: ([^\n]+)} $text -> violation_list
        if {$wires eq "changed" && ($bare_list ne "" || $violation_list ne "")} {
            # The route of the changed nets left nets that it was not asked to
            # route without a wire (eco-16), or left violations whose nets it
            # could not move (make-2); those nets join the list and keep
            # their guides in the next try
            set named [concat [split [string trim $bare_list] " "] [split [string trim $violation_list] " "]]
            set added {}
            foreach name $named {
                if {$name ne "" && $name ni $route_nets && $name ni $added} {
                    lappend added $name
                }
            }
            puts "flow: the route of the changed nets left [llength [split [string trim $bare_list] { }]] nets without a wire and violations on [llength [split [string trim $violation_list] { }]] nets"
            if {$tries < 3 && [llength $added]} {
                incr tries
                lappend route_nets {*}$added
                puts "flow: [llength $added] nets without a wire or in violations are routed again with the changed nets: [join $added { }]"
            } else {
                puts "flow: no further net to add (try $tries); every net is routed again"
                set routes [lrange $routes 1 end]
            }
            continue
        }
        if {$wires eq "all" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> stop_pin]} {
            error "the ECO's detailed route of $wires nets failed: $message"
        }
        puts "flow: the route of the changed nets stopped: pin $stop_pin has no access point"
        set stop_net [eco_pin_net $stop_pin]
        if {$tries < 3 && $stop_net ne "" && $stop_net ni $route_nets} {
            incr tries
            lappend route_nets $stop_net
            puts "flow: net $stop_net of that pin is routed again with the changed nets"
        } else {
            puts "flow: no further net to add (try $tries, net '$stop_net'); every net is routed again"
            set routes [lrange $routes 1 end]
        }
    }
    if {![file exists $routed_db]} {
        error "the ECO's detailed route wrote no database"
    }
    file rename -force $routed_db $build_dir/$eco_stage.odb
} else {
    write_db $build_dir/$eco_stage.odb
}
puts "flow: wrote $build_dir/$eco_stage.odb"

# Time the result on its own extraction
set after_spef $build_dir/${eco_stage}_after.spef
exec env FLOW_EXTRACT_DB=$build_dir/$eco_stage.odb FLOW_EXTRACT_SPEF=$after_spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_corners $after_spef
puts [format "flow: after the ECO setup slack %.1f ps, hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_case_analysis [get_ports {scan_en test_mode}]
puts "flow: [sta::max_slew_violation_count] pins over their slew limit with scan_en free"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report timing at both corners
set timing_report $build_dir/${eco_stage}_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $timing_report
