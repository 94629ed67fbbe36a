# Ganymede-PTO clock tree walk and delay padding
#
# Sourced by the clock tree stage, which balances the registers' clock
# arrivals on the placement estimate, and by the global-route stage, which
# balances them again on the clock nets' global routes. The caller has read
# the design and the SDC, set the clocks propagated and estimated parasitics.

# The clock arrival at a pin, latest of the loaded corners
proc late_arrival {iterm} {
    set value [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {$value eq "" || $value eq "NULL"} {
        error "[$iterm getName] has no clock arrival"
    }
    return $value
}

# The clock input and output of a tree buffer or clock gate
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc clock_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Walk the tree from a clock port, with each net's registers and child drivers
# Returns the nets from the port down; ::tree_registers and ::tree_children
# map each net to its register clock pins and to the tree cells it drives.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set ::tree_registers {}
    set ::tree_children {}
    set order {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend order $net
        set registers {}
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $iterm
                continue
            }
            set output [clock_output $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[clock_input $inst] ne $iterm} continue
            lappend children $inst
            lappend pending [$output getNet]
        }
        dict set ::tree_registers $net $registers
        dict set ::tree_children $net $children
    }
    return $order
}

# Delay buffers
# A BUFx2 pad takes about 24 ps at the slow corner ahead of a tree buffer.
# Each stage names its pads with its own prefix, so names stay unique.
set clock_pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pad_step 24.0
set clock_pad_prefix clock_pad
set clock_pad_count 0

# Put count pads in series ahead of a tree cell's clock input, at its place
proc clock_pad_driver {inst count} {
    set block [ord::get_db_block]
    set input [clock_input $inst]
    set source [$input getNet]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set pad [odb::dbInst_create $block $::clock_pad_master "${::clock_pad_prefix}_buffer_$::clock_pad_count"]
        $pad setLocation {*}[$inst getLocation]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${::clock_pad_prefix}_net_$::clock_pad_count"]
        $net setSigType CLOCK
        [$pad findITerm A] connect $source
        [$pad findITerm Y] connect $net
        set source $net
        incr ::clock_pad_count
    }
    $input connect $source
}

# Plan the pads that bring a clock's registers to its latest arrival
# Each tree cell whose registers all arrive early is padded, as high in the
# tree as the registers below allow: a net's room is the least delay that
# every register below it can take, and each cell gets the whole pads that fit
# in its net's room beyond the pads above it. Whole pads fall short of the
# room at each level, and the shortfall is carried down to the cells below.
# A ceiling bounds the padding: the registers are brought to the latest
# arrival, or to the ceiling where that is earlier, so that one branch far
# behind the rest is reported rather than copied into the whole tree
# (trim-route-1 padded 19,532 registers up to one badly routed branch).
# ::clock_plan_earliest($port) is left with the earliest arrival.
# Returns a list of {cell count}; changes nothing.
proc clock_pad_plan {port label {ceiling 1e9}} {
    set order [clock_tree_nets $port]
    set arrivals {}
    dict for {net registers} $::tree_registers {
        foreach iterm $registers {
            dict set arrivals $iterm [late_arrival $iterm]
        }
    }
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "flow: %s %s, %d registers clocked from %.1f to %.1f ps" \
        $port $label [llength $values] $earliest $latest]
    set ::clock_plan_earliest($port) $earliest
    if {$latest > $ceiling} {
        set late [llength [lmap value $values {expr {$value > $ceiling ? 1 : [continue]}}]]
        puts [format "flow: %s %s, %d registers later than the ceiling of %.1f ps, the rest padded only up to it" \
            $port $label $late $ceiling]
        set latest $ceiling
    }

    set room {}
    foreach net [lreverse $order] {
        set least 1e9
        foreach iterm [dict get $::tree_registers $net] {
            set least [expr {min($least, $latest - [dict get $arrivals $iterm])}]
        }
        foreach child [dict get $::tree_children $net] {
            set least [expr {min($least, [dict get $room [[clock_output $child] getNet]])}]
        }
        dict set room $net $least
    }

    set plan {}
    set inserted [dict create [lindex $order 0] 0.0]
    foreach net $order {
        foreach child [dict get $::tree_children $net] {
            set child_net [[clock_output $child] getNet]
            set above [dict get $inserted $net]
            set extra [expr {[dict get $room $child_net] - $above}]
            set count [expr {$extra >= 1e8 ? 0 : max(0, int($extra / $::clock_pad_step))}]
            if {$count > 0} {
                lappend plan [list $child $count]
            }
            dict set inserted $child_net [expr {$above + $count * $::clock_pad_step}]
        }
    }
    return $plan
}

# Bring the SRAMs' clock pins into one window below their registers
# Each SRAM hangs on an early branch, chosen in the tree stage before the
# balance pads the registers. The balance then moves the registers later by
# different amounts, so the SRAMs' leads differ too: in trim-droute-1 the
# SRAMs were clocked from 150.7 to 307.6 ps at SS, against registers from
# 351.6 to 399.3 ps. An SRAM must stay 40 ps ahead of the earliest register
# that drives its inputs at the fast corner (the hold margin that the tree
# stage plans). That slack, scaled by a pad's delay at the slow corner over its
# delay at the fast corner, is how much later the SRAM may come at the slow
# corner. The SRAMs that meet their margin are padded up to the least of those
# allowances, in whole pads, so that they arrive within about one pad of each
# other; an SRAM that misses its margin keeps its branch, and hold repair makes
# up the rest. Returns a list of {cell count} for clock_pad_driver; changes
# nothing.
set clock_pad_step_fast 15.0
proc fast_arrival {iterm} {
    set value [get_property [sta::find_pin [$iterm getName]] arrival_min_rise]
    if {$value eq "" || $value eq "NULL"} {
        error "[$iterm getName] has no clock arrival"
    }
    return $value
}
proc sram_window_plan {label} {
    set block [ord::get_db_block]
    set info {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm clk]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set name [$inst getName]
        if {![info exists ::sram_registers($name)]} {
            set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            set registers {}
            foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
                set register [sta::sta_to_db_inst $cell]
                if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
                set register_clock [$register findITerm CLK]
                if {$register_clock ne "NULL" && [$register_clock getNet] ne "NULL"} {
                    lappend registers $register_clock
                }
            }
            if {![llength $registers]} {
                error "$name has no register at its inputs"
            }
            set ::sram_registers($name) $registers
        }
        set earliest [tcl::mathfunc::min {*}[lmap register $::sram_registers($name) {fast_arrival $register}]]
        set fast [fast_arrival $clock]
        set slow [late_arrival $clock]
        set slack [expr {$earliest - 40.0 - $fast}]
        dict set info $inst [list $slow $slack [expr {$slow + $slack * $::clock_pad_step / $::clock_pad_step_fast}]]
    }
    if {![dict size $info]} {
        error "no SRAM clock pin found"
    }
    set slows [lmap {inst entry} $info {lindex $entry 0}]
    set allowances [lmap {inst entry} $info {expr {[lindex $entry 1] >= 0 ? [lindex $entry 2] : [continue]}}]
    set missed [expr {[dict size $info] - [llength $allowances]}]
    puts [format "flow: SRAMs %s, clocked from %.1f to %.1f ps at the slow corner, %d short of their margin at the fast corner" \
        $label [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] $missed]
    if {![llength $allowances]} {
        return {}
    }
    set ceiling [tcl::mathfunc::min {*}$allowances]
    set plan {}
    dict for {inst entry} $info {
        lassign $entry slow slack allowance
        if {$slack < 0} continue
        set count [expr {int(($ceiling - $slow) / $::clock_pad_step)}]
        if {$count <= 0} continue
        set driver NULL
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
            error "the clock of [$inst getName] has no tree cell driving it"
        }
        lappend plan [list $driver $count]
    }
    puts [format "flow: SRAMs %s, padded up to %.1f ps at the slow corner: %d branches" $label $ceiling [llength $plan]]
    return $plan
}

# The clock trunk in SLVT where the registers come too late
# The trunk (the cells named clock_trunk_buffer_* and the repair buffers on
# their nets, through the balance's pads, down to the branch buffers and
# gates; the pads keep their cells) carries every
# register's clock over the long wires of the bands. On eco-12 the registers
# arrived from 382.1 to 424.4 ps at SS, over the plan's 400 ps, about 25 ps
# late across the whole tree rather than in a tail (10,439 of 19,532 registers
# over 400 ps, under 791 of 1,440 leaf drivers), so no branch can be padded or
# sped up alone. The SLVT cell of the same size and footprint takes about a
# third off each trunk buffer's delay, and the LVT and SLVT cells differ only
# in their implant layers, so pins and routed wires stay as they are. When the
# latest register at the slow corner is past the bound, every trunk cell with
# an SLVT twin of its size is swapped to it. A trunk cell whose clock input
# then still has a slew over slew_limit at the slow corner (eco-12:
# clock_trunk_buffer_543 at the west end of a 166 um trunk net, 69.1 ps at SS
# and 64.1 ps at TT, against the plan's 60 ps at TT), is listed for the SLVT
# BUFx12, whose input takes less charge; its footprint differs, so the caller
# applies it among the changes that are legalized and routed again.
# Returns {swapped resizes}, where resizes is a list of {cell master}.
proc clock_trunk_registers_latest {port} {
    set latest 0.0
    clock_tree_nets $port
    dict for {net registers} $::tree_registers {
        foreach iterm $registers {
            set latest [expr {max($latest, [late_arrival $iterm])}]
        }
    }
    return $latest
}

proc clock_trunk_cells {port} {
    set block [ord::get_db_block]
    set cells {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm A]} continue
            if {[string match clock_trunk_buffer_* $name] || ![string match clock_* $name]} {
                lappend cells $inst
            } elseif {![string match clock_*pad* $name]} {
                continue
            }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    return $cells
}

proc clock_trunk_fast_vt {port bound slew_limit} {
    set db [ord::get_db]
    set latest [clock_trunk_registers_latest $port]
    if {$latest <= $bound} {
        puts [format "flow: latest %s register at %.1f ps, within %.1f ps; the trunk keeps its cells" $port $latest $bound]
        return [list 0 {}]
    }
    set swapped 0
    set cells [clock_trunk_cells $port]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    set after [clock_trunk_registers_latest $port]
    puts [format "flow: %d of %d %s trunk cells to SLVT: latest register %.1f ps before, %.1f ps after" \
        $swapped [llength $cells] $port $latest $after]
    set resizes {}
    foreach inst $cells {
        set pin [sta::find_pin [[$inst findITerm A] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit && [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} {
            lappend resizes [list $inst BUFx12_ASAP7_75t_SL]
            puts [format "flow: %s input slew %.1f ps at the slow corner, over %.1f ps: to BUFx12_ASAP7_75t_SL" \
                [$inst getName] $slew $slew_limit]
        }
    }
    return [list $swapped $resizes]
}
