# Ganymede-PTO routed ECO: split the loads of nets whose routed slew misses
#
# The slew repair of the routed ECO (repair_design) judges the nets that it
# changes on wires estimated from their placement, and those estimates run
# short on long nets: after eco-12, 27 pins stayed over the 320 ps limit at
# SS on four nets that the repair had left alone, the scan enable's nets to
# banks 3 and 7's lane clock gates (fanout 31 and 39, 0.39 ns at gates 65 um
# from a BUFx24) and two nets of placement repair buffers that run 150 um
# along the SRAM row (0.40 ns at the far load). Their slews are known from the
# extraction of the routed database, so the loads are split on those figures.
#
# split_slew_nets reads the pins over their slew limit on the parasitics that
# are loaded (scan_en and test_mode free, so that the scan enable's nets are
# seen), and for each net with such a pin takes the loads whose slew is above
# (1 - margin) of their limit. Those loads are grouped from the farthest from
# the driver: a group takes the loads within 40 um (Manhattan) of its first
# load, at most 16. Each group gets a buffer half way between the driver and
# the group's centre, so that the long wire is cut in two, and the loads that
# stay on the driver keep their wires. Clock nets are left to the tree. The
# caller legalizes the new cells and routes the changed nets. Returns the
# number of buffers inserted. Slews and limits are in the session's time
# unit, as the report and the pins' properties give them.

proc slew_split_escape {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc slew_split_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "slew split: unparsed line of the slew report: '$line'"
        }
        dict set pins $pin $limit
    }
    set count [sta::max_slew_violation_count]
    if {[dict size $pins] != $count} {
        error "slew split: [dict size $pins] pins read from the slew report, $count over their limit"
    }
    return $pins
}

proc slew_split_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_slew_nets {margin prefix} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set violators [slew_split_violators]
    set nets {}
    dict for {name limit} $violators {
        set pin [get_pins -quiet [slew_split_escape $name]]
        if {[llength $pin] != 1} {
            error "slew split: pin '$name' of the slew report not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            error "slew split: pin '$name' has no net"
        }
        set key [get_full_name $net]
        if {![dict exists $nets $key] || [lindex [dict get $nets $key] 1] < $limit} {
            dict set nets $key [list $net $limit]
        }
    }
    set inserted 0
    dict for {net_name entry} $nets {
        lassign $entry net limit
        set dbnet [sta::sta_to_db_net $net]
        if {[$dbnet getSigType] ne "SIGNAL"} {
            puts "flow: slew split leaves $net_name ([$dbnet getSigType]) to the clock tree"
            continue
        }
        set driver [$dbnet getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [slew_split_centre [[$driver getInst] getBBox]] dx dy
        } else {
            set port ""
            foreach bterm [$dbnet getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set port $bterm
                }
            }
            if {$port eq ""} {
                error "slew split: net $net_name has no driver"
            }
            lassign [slew_split_centre [$port getBBox]] dx dy
        }
        # The loads over (1 - margin) of their limit, with their distance
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew > (1.0 - $margin / 100.0) * $limit} {
                lassign [slew_split_centre [[$iterm getInst] getBBox]] x y
                lappend loads [list $pin $x $y [expr {abs($x - $dx) + abs($y - $dy)}] $slew]
            }
        }
        set loads [lsort -real -decreasing -index 3 $loads]
        set radius [expr {40 * $dbu}]
        while {[llength $loads]} {
            lassign [lindex $loads 0] first fx fy
            set group {}
            set rest {}
            foreach load $loads {
                lassign $load pin x y
                if {[llength $group] < 16 && abs($x - $fx) + abs($y - $fy) <= $radius} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set loads $rest
            set sx 0
            set sy 0
            set names {}
            set worst 0
            foreach load $group {
                lassign $load pin x y d slew
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend names $pin
                set worst [expr {max($worst, $slew)}]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set bx [expr {($dx + $cx) / 2.0 / $dbu}]
            set by [expr {($dy + $cy) / 2.0 / $dbu}]
            set buffer_name ${prefix}_buf_$inserted
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
                -load_pins $names -location [list $bx $by] \
                -buffer_name $buffer_name -net_name ${prefix}_net_$inserted
            puts [format "flow: slew split %s: %d loads (worst slew %.1f, limit %.1f) to %s at (%.1f, %.1f) um" \
                $net_name [llength $group] $worst $limit $buffer_name $bx $by]
            incr inserted
        }
    }
    return $inserted
}
