# Synthesis with register names kept

# Keep every register of the RTL
# Flattening puts equal registers side by side, such as the per-bank copies of
# the ring configuration, and opt_merge would fold them into one flop. Each
# copy is kept, so that the netlist holds the RTL's registers one for one and
# the copies still drive their own bank. FSM extraction is left out, since it
# crashes on kept state registers and would recode them anyway.
proc synth {args} {
    set at [lsearch -exact $args -run]
    if {$at < 0 || [lindex $args [expr {$at + 1}]] ne ":fine"} {
        yosys synth {*}$args
        return
    }
    set options [lreplace $args $at [expr {$at + 1}]]
    yosys synth {*}$options -run :coarse
    yosys proc
    yosys flatten
    yosys setattr -set keep 1 t:\$*dff* t:\$*dffe* t:\$dlatch*
    yosys synth {*}$options -nofsm -run coarse:fine
}

# Name each flop after its register bit
# Flops that drive a private net keep an automatic name otherwise.
proc dfflibmap {args} {
    yosys splitnets
    yosys rename -wire t:*DFF*
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
