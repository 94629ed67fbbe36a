# Ganymede-PTO check that every signal net of the routed database has a wire
#
# The route of the changed nets in the routed ECO left two nets that it was
# not asked to route without any wire (eco-16: _001672_ and _001680_, scan
# chain nets of bank 0's queue head registers), and the router's own count
# of violations was 0; the flow's extraction then timed them as wires of no
# length, and hold read -11.5 ps. unwired_nets lists every net with two or
# more pins, other than supply nets, that has no wire.

proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Stand-alone use: FLOW_WIRE_CHECK_DB names a database to check; the session
# ends with an error when a net has no wire
if {[info exists ::env(FLOW_WIRE_CHECK_DB)]} {
    read_db $::env(FLOW_WIRE_CHECK_DB)
    set unwired [unwired_nets]
    if {[llength $unwired]} {
        error "wire check: [llength $unwired] nets of $::env(FLOW_WIRE_CHECK_DB) have no wire: [lrange $unwired 0 19]"
    }
    puts "wire check: every net of $::env(FLOW_WIRE_CHECK_DB) has a wire"
}
