# Ganymede-PTO routed ECO: detailed route in a session of its own
#
# Reads FLOW_ECO_PLACED, the ECO's database with its new cells legalized, the
# wires of its changed nets taken off and every net's guides, routes it in
# detail, fills the rows again and writes FLOW_ECO_ROUTED. With
# FLOW_ECO_WIRES=changed only the nets listed in FLOW_ECO_NETS are routed:
# the others lose their guides and keep their wires; with
# FLOW_ECO_WIRES=all every wire is taken off first and every net routed on its
# guides, as in the detailed-route stage. eco.tcl runs this script in a
# session of its own, so that it can go on when the router stops.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_ECO_PLACED)
set_routing_layers -signal M2-M7 -clock M6-M7
source [file join [file dirname [info script]] fill.tcl]

# Signal nets named in the router's violation report ("srcs: net:NAME ..."),
# each once; supply nets and names that are no signal net of the design are
# left out, and a report that cannot be read stops the session
proc violation_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set channel [open $report]
    set sources 0
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
        incr sources
        foreach src [regexp -all -inline {net:\S+} $srcs] {
            # The report escapes brackets; the database keeps some names so
            set name [string range $src 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {"\\" ""} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set name [$net getName]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    close $channel
    if {!$sources} {
        error "no violation found in $report"
    }
    return $names
}

switch $::env(FLOW_ECO_WIRES) {
    changed {
        # Route the listed nets alone: every other net keeps its wire and
        # loses its guides, since the router routes every net with guides
        set listed {}
        set channel [open $::env(FLOW_ECO_NETS)]
        foreach name [split [read $channel] "\n"] {
            if {$name ne ""} {
                dict set listed $name 1
            }
        }
        close $channel
        set unguided 0
        set unwired 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            if {[dict exists $listed [$net getName]]} {
                if {![llength [$net getGuides]]} {
                    error "net [$net getName] of the route list has no guides"
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr unwired
                }
                dict unset listed [$net getName]
            } elseif {[llength [$net getGuides]]} {
                $net clearGuides
                incr unguided
            }
        }
        if {[dict size $listed]} {
            error "[dict size $listed] nets of the route list are not in the design: [dict keys $listed]"
        }
        puts "flow: guides taken off $unguided nets that keep their wires; wires taken off $unwired listed nets that still had them"
        # The route stops after 20 iterations, as the whole route does. Where
        # it left violations, their count was lowest by the 18th iteration and
        # rose in the later ones, which rip up more of the fixed wiring round
        # them: make-3's first try fell to 1 by the 4th iteration and ended at
        # 57 after the 45th; the trimmed revision's (trim-make-2) fell to 12
        # by the 18th and ended at 369 violations on 172 nets after the 56th,
        # 45 minutes in. A try that stops early hands eco.tcl the nets of
        # fewer violations for the next try.
        set limit {-droute_end_iter 20}
    }
    all {
        set taken 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
        }
        puts "flow: wires taken off $taken nets"
        check_global_routes
        # The rows are filled before the route, as in the detailed-route stage
        fill_rows
        check_placement -verbose
        set limit {-droute_end_iter 20}
    }
    default {
        error "FLOW_ECO_WIRES is '$::env(FLOW_ECO_WIRES)', not changed or all"
    }
}
detailed_route -output_drc $::env(FLOW_ECO_DRC) -verbose 1 {*}$limit
if {$::env(FLOW_ECO_WIRES) eq "changed"} {
    fill_rows
}
global_connect
check_placement -verbose
check_supplies
set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations left"
# A net that lost its wire stops the stage before the database is written;
# eco.tcl then routes it again with the changed nets (wire_check.tcl)
source [file join [file dirname [info script]] wire_check.tcl]
set unwired [unwired_nets]
if {[llength $unwired]} {
    puts "flow: nets left without a wire: [join $unwired { }]"
}
# A route of the changed nets alone that leaves violations stops too. The
# nets that keep their wires have no guides in it, so the router cannot move
# them out of the way: make-2's second round left 57 violations on M2 below
# bank 0's channel over 64 iterations in two tries, and wrote them into its
# database. The nets of each violation are listed, and eco.tcl routes them
# again with the changed nets, on their own guides.
if {$::env(FLOW_ECO_WIRES) eq "changed" && $violations > 0} {
    set in_violation [violation_nets $::env(FLOW_ECO_DRC)]
    puts "flow: nets in routing violations: [join $in_violation { }]"
    error "$violations routing violations left by the route of the changed nets"
}
if {[llength $unwired]} {
    error "[llength $unwired] nets left without a wire"
}
write_db $::env(FLOW_ECO_ROUTED)
puts "flow: wrote $::env(FLOW_ECO_ROUTED)"
