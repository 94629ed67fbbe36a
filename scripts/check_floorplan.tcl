# Floorplan and scan rules of the placed design

set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "build/flow/4_place.odb"}]
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]
if {$revision ni {base trim}} {
    puts "check_floorplan: FLOW_REVISION is '$revision', not base or trim"
    exit 1
}
puts "check_floorplan: $revision revision, $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "check_floorplan: MISS $text"
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set centre [expr {($core_left + $core_right) / 2}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Check utilization, cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set target [expr {$revision eq "trim" ? 56.0 : 50.0}]
puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]
if {abs($utilization - $target) > 3.0} {
    miss [format "utilization %.1f%% is not within 3 points of %.0f%%" $utilization $target]
}

# Check the outline's proportions, about 4.5 to 1 in the base
# The trimmed revision keeps the base's width and loses a strip of its
# height, so only the base is held to the proportions.
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
puts [format "check_floorplan: core aspect %.2f" $aspect]
if {$revision eq "base" && ($aspect < 4.2 || $aspect > 4.8)} {
    miss [format "core aspect %.2f is not within 4.2 to 4.8" $aspect]
}

# Check the margins
# The north margin is 8 rows in both revisions. The south margin equals it in
# the base and takes less than one row more in the trimmed revision.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_margin [expr {[$die yMax] - [$core yMax]}]
set south_margin [expr {[$core yMin] - [$die yMin]}]
puts [format "check_floorplan: margins %.3f um north, %.3f um south" [um $north_margin] [um $south_margin]]
if {$north_margin != 8 * $row_height} {
    miss [format "north margin %.3f um is not 8 rows" [um $north_margin]]
}
if {$revision eq "base" && $south_margin != $north_margin} {
    miss [format "south margin %.3f um differs from the north margin" [um $south_margin]]
}
if {$revision eq "trim" && ($south_margin < $north_margin || $south_margin >= $north_margin + $row_height)} {
    miss [format "south margin %.3f um is not the north margin and less than a row" [um $south_margin]]
}

# Check every macro's place and orientation
# Deadline SRAMs are mirrored (pins east), RTT SRAMs unmirrored (pins west),
# banks 0 to 3 lie west of the centre and 4 to 7 east, and the head SRAMs sit
# in the centre gap, all in one row.
proc plain {name} {
    return [string map {\\ {}} $name]
}
set expected {}
for {set bank 0} {$bank < 8} {incr bank} {
    dict set expected "g_bank\[$bank\].u_port.u_dl_sram.u_macro" [list MY [expr {$bank < 4 ? "west" : "east"}]]
    dict set expected "g_bank\[$bank\].u_lane.u_rtt_sram.u_macro" [list R0 [expr {$bank < 4 ? "west" : "east"}]]
}
dict set expected u_wheel.u_head2_sram.u_macro {any centre}
dict set expected u_wheel.u_head3_sram.u_macro {any centre}
set bank_bottom {}
set gap_left $core_left
set gap_right $core_right
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {$name ni [dict keys $expected]} {
        miss "macro $name is not in the plan"
        continue
    }
    lassign [dict get $expected $name] orient side
    if {$orient ne "any" && [$inst getOrient] ne $orient} {
        miss "$name is [$inst getOrient], not $orient"
    }
    if {$side eq "west"} {
        set gap_left [expr {max($gap_left, [um [$box xMax]])}]
        if {[um [$box xMax]] > $centre} { miss "$name lies east of the centre" }
    } elseif {$side eq "east"} {
        set gap_right [expr {min($gap_right, [um [$box xMin]])}]
        if {[um [$box xMin]] < $centre} { miss "$name lies west of the centre" }
    }
    if {$side ne "centre"} {
        lappend bank_bottom [$box yMin]
    }
    if {![string match {[PFL]*} [$inst getPlacementStatus]]} {
        miss "$name is not placed"
    }
}
if {[llength $macros] != 18} {
    miss "[llength $macros] macros, the plan has 18"
}
if {[llength [lsort -unique $bank_bottom]] != 1} {
    miss "the bank SRAMs are not in one row"
}
foreach inst $macros {
    set name [plain [$inst getName]]
    if {![string match u_wheel.* $name]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] < $gap_left || [um [$box xMax]] > $gap_right} {
        miss "$name is outside the centre gap"
    }
}
puts [format "check_floorplan: %d macros, centre gap %.2f um" [llength $macros] [expr {$gap_right - $gap_left}]]

# Check that each bank's lane and port stand at their own SRAM pair
# A bank's registers are told by name. Their centre must lie within the tile
# from the deadline SRAM's west edge to the RTT SRAM's east edge, and most of
# them within half a tile of it.
for {set bank 0} {$bank < 8} {incr bank} {
    set west ""
    set east ""
    foreach inst $macros {
        set name [plain [$inst getName]]
        if {$name eq "g_bank\[$bank\].u_port.u_dl_sram.u_macro"} { set west [um [[$inst getBBox] xMin]] }
        if {$name eq "g_bank\[$bank\].u_lane.u_rtt_sram.u_macro"} { set east [um [[$inst getBBox] xMax]] }
    }
    if {$west eq "" || $east eq ""} {
        miss "bank $bank has no SRAM pair"
        continue
    }
    set reach [expr {($east - $west) / 2}]
    foreach unit {u_lane u_port} {
        set xs {}
        foreach inst $cells {
            if {![string match "g_bank\\\[$bank\\\].$unit.*" [plain [$inst getName]]]} continue
            if {[$inst findITerm CLK] eq "NULL"} continue
            lappend xs [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
        }
        if {![llength $xs]} {
            miss "bank $bank has no $unit registers"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set near 0
        foreach x $xs {
            if {$x >= $west - $reach && $x <= $east + $reach} { incr near }
        }
        set share [expr {100.0 * $near / [llength $xs]}]
        puts [format "check_floorplan: bank %d %s, %d registers centred at %.1f um, tile %.1f to %.1f um, %.0f%% within half a tile" \
            $bank $unit [llength $xs] $mean $west $east $share]
        if {$mean < $west || $mean > $east} {
            miss [format "bank %d %s is centred at %.1f um, outside its tile %.1f to %.1f um" $bank $unit $mean $west $east]
        }
        if {$share < 80.0} {
            miss [format "bank %d %s has %.0f%% of its registers within half a tile of its SRAMs" $bank $unit $share]
        }
    }
}

# Check that the macros' signal pins lie on their routing tracks
# A pin across the preferred direction of its layer must be centred on one of
# that layer's tracks, or the router reaches it off the grid. An SRAM placed
# 6 nm off the M4 grid left 259 routing violations at its pin edge.
set pins_checked 0
set pins_off 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend layers $layer
                }
            }
        }
        set layers [lsort -unique $layers]
        if {[llength $layers] != 1} {
            miss "pin [$mterm getName] of [plain [$inst getName]] has shapes on [llength $layers] routing layers"
            continue
        }
        set layer [lindex $layers 0]
        set rect [$iterm getBBox]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            miss "layer [$layer getName] has no track grid"
            continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre_2 [expr {[$rect yMin] + [$rect yMax]}]
            set tracks [$grid getGridY]
        } else {
            set centre_2 [expr {[$rect xMin] + [$rect xMax]}]
            set tracks [$grid getGridX]
        }
        incr pins_checked
        if {$centre_2 % 2 || [lsearch -sorted -integer $tracks [expr {$centre_2 / 2}]] < 0} {
            if {$pins_off < 10} {
                miss [format "pin %s of %s is off the %s tracks (centre at %.3f um)" [$mterm getName] \
                    [plain [$inst getName]] [$layer getName] [expr {$centre_2 / 2.0 / $dbu}]]
            }
            incr pins_off
        }
    }
}
if {$pins_off >= 10} {
    miss "$pins_off macro pins in all are off their tracks"
}
puts "check_floorplan: $pins_checked macro signal pins checked against their tracks"

# Check the keep-outs around the macros
set halo_x [expr {int(2.0 * $dbu)}]
set halo_y [expr {int(1.0 * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [plain [$inst getName]] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach cell $cells {
    set box [$cell getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep_out $keep_outs {
        lassign $keep_out name kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            if {$intruders < 10} {
                miss "[$cell getName] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {$intruders >= 10} {
    miss "$intruders cells in all lie in macro keep-outs"
}
puts "check_floorplan: keep-outs of 2 um beside and 1 um above and below each macro checked"

# Check the pins
# Each port's edge follows its interface, and its pin lies inside the die.
# East and west pins are on M4 within the upper 60 um and lie along their
# tracks, north and south pins within M1 to M7.
set sides {
    ack0_* north-west ack1_* north-east clk north-centre rst_n north-centre
    exp_* south-centre
    cmd_* east ring_out_* east scan_out* east
    time_us* west ring_in_* west ring_clk west ring_rst_n west scan_en west test_mode west scan_in* west
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        miss "port $name has no side in the plan"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "port $name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss [format "port %s at %.2f, %.2f lies outside the die" $name [um [$box xMin]] [um [$box yMin]]]
        continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        miss "port $name is not on the die edge"
        continue
    }
    lassign [split $wanted -] edge part
    if {$side ne $edge} {
        miss "port $name is on the $side edge, not $edge"
        continue
    }
    if {$side in {east west}} {
        if {$layer ne "M4"} { miss "port $name is on $layer, not M4" }
        if {[$box getDY] > [$box getDX]} { miss "port $name runs along its edge, across its M4 track" }
        if {$y < $die_height - 60.0} { miss [format "port %s at y %.2f is below the upper 60 um" $name $y] }
    } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "port $name is on $layer, above M7"
    }
    switch $part {
        west   { if {$x > $die_width / 2} { miss "port $name is not over the west half" } }
        east   { if {$x < $die_width / 2} { miss "port $name is not over the east half" } }
        centre { if {abs($x - $die_width / 2) > 20.0} { miss "port $name is not at the centre" } }
    }
    incr pin_count
}
puts "check_floorplan: $pin_count signal pins checked"

# Check the supply pins and routing layers
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        miss "supply $net has no block pin"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                miss "supply pin of $net is on [[$box getTechLayer] getName], not M9"
            }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
if {$max_layer <= 0 || $max_layer > $top_level || $min_layer < 1} {
    miss "signal routing layers are levels $min_layer to $max_layer, not within M1 to M7"
} else {
    puts "check_floorplan: signals route on levels $min_layer to $max_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getGeometry] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            miss "net [$net getName] has wiring above M7"
            break
        }
    }
}

# Check that every flop is a scan flop
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF|SDFL|DHL|DLL)} $master]} {
        miss "[$inst getName] is a $master, not a rising-edge scan flop"
    }
}
puts "check_floorplan: [llength $flops] scan flops"
if {![llength $flops]} {
    miss "no scan flop found"
}

# Trace back to a port through buffers and inverters
proc traced_port {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getId]
    if {![info exists ::traced($key)]} {
        set ::traced($key) [trace_port $net]
    }
    return $::traced($key)
}
proc trace_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] != 1} { return "" }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

# Check the scan enables
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {[traced_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        miss "[$inst getName] SE does not come from scan_en"
    }
}

# Trace the chains from scan_in to scan_out
# Each step goes from a net, through any buffers, to the one scan input or the
# chain's scan_out port, and a chain must stay on one clock.
proc chain_step {net port} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while 1 {
        set found [chain_step $net $port]
        if {[llength $found] != 1} {
            miss "chain $chain branches or breaks after $length flops ([llength $found] successors)"
            break
        }
        set next [lindex $found 0]
        if {$next eq "port"} {
            set ended 1
            break
        }
        if {[dict exists $on_chain $next]} {
            miss "chain $chain meets [$next getName] a second time"
            break
        }
        dict set on_chain $next $chain
        lappend clocks [traced_port [[$next findITerm CLK] getNet]]
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain < 15 ? "clk" : "ring_clk"}]
    if {$clocks ne $wanted} {
        miss "chain $chain runs on [join $clocks {, }], not $wanted"
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        miss "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "check_floorplan: chain $chain, $length flops on $clocks"
}
if {[dict size $on_chain] != [llength $flops]} {
    miss "[expr {[llength $flops] - [dict size $on_chain]}] scan flops are on no chain"
}

if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
