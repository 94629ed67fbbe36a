# Netlist of a database for simulation

read_db $::env(NETLIST_DB)

# Leave out cells without signal pins
# Taps, fill and decap have no function and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "scan_shift: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
