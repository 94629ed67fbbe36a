# Synthesis with clock gates

# Gate enabled flops ahead of flop mapping
# The stock script is run unchanged, with dfflibmap taken over here so that
# Yosys's clockgate sees the enables before they turn into multiplexers. The
# gate's test enable is tied low and reconnected to scan_en at placement.
proc dfflibmap {args} {
    set gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
    yosys log "Clock gating with $gate"
    yosys clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
