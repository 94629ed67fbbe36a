# Ganymede-PTO floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design ganymede_pto
read_constraints $::env(FLOW_SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area with every flop counted as its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the SRAMs of each bank and of the wheel
proc find_macro {name} {
    set found {}
    foreach inst $::macros {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros are named $name"
    }
    return [lindex $found 0]
}
set bank_count 8
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set deadline_sram($bank) [find_macro "g_bank\[$bank\].u_port.u_dl_sram.u_macro"]
    set rtt_sram($bank) [find_macro "g_bank\[$bank\].u_lane.u_rtt_sram.u_macro"]
}
set head2_sram [find_macro u_wheel.u_head2_sram.u_macro]
set head3_sram [find_macro u_wheel.u_head3_sram.u_macro]
if {[llength $macros] != 2 * $bank_count + 2} {
    error "found [llength $macros] macros, expected [expr {2 * $bank_count + 2}]"
}

# Size the core
# The specification asks for an outline 4.5 times as long as it is tall at 50%
# utilization of cells and macros. The width follows from that area and is
# rounded up to whole 16 um pitches of the M8 and M9 straps. The macro row
# keeps 10 um at each end and a 30 um centre gap, and the eight bank channels
# take the rest of the width, so they are wider than 12 um when the cells
# outgrow the plan's estimate. The height then gives 50% utilization.
set utilization 0.50
set aspect 4.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sram_width [expr {double([[$rtt_sram(0) getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$rtt_sram(0) getMaster] getHeight]) / $dbu}]
set sram_sites [expr {int(ceil($sram_width / $site_width))}]
set end_sites [expr {int(ceil(10.0 / $site_width))}]
set gap_min_sites [expr {int(ceil(30.0 / $site_width))}]
set core_sites [expr {int(ceil(ceil(sqrt($aspect * $core_area) / 16.0) * 16.0 / $site_width))}]
set channel_sites [expr {($core_sites - 2 * $end_sites - $gap_min_sites) / $bank_count - 2 * $sram_sites}]
if {$channel_sites * $site_width < 12.0} {
    set channel_sites [expr {int(ceil(12.0 / $site_width))}]
    set core_sites [expr {$bank_count * (2 * $sram_sites + $channel_sites) + $gap_min_sites + 2 * $end_sites}]
    set core_sites [expr {int(ceil(ceil($core_sites * $site_width / 16.0) * 16.0 / $site_width))}]
}
set tile_sites [expr {2 * $sram_sites + $channel_sites}]
set row_sites [expr {$bank_count * $tile_sites + $gap_min_sites + 2 * $end_sites}]
set gap_sites [expr {$core_sites - 2 * $end_sites - $bank_count * $tile_sites}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {2 * ceil($core_height / $row_height / 2) * $row_height}]

# Cut the strip of the trimmed revision
# The trimmed revision takes the smallest multiple of the M4 pitch off the
# south edge that brings the same cells and macros to 56%, so the east and
# west pins keep their M4 tracks measured from the north-west corner. The core
# is cut to whole rows below the unchanged north margin, and the south margin
# takes the remainder of a row. Rows, tracks, macros and the north, east and
# west pins keep their places measured from that corner. The base has no strip.
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]
set m4_pitch 0.048
set strip 0.0
set trimmed_height $core_height
if {$revision eq "trim"} {
    set shortest [expr {($cell_area + $macro_area) / 0.56 / $core_width}]
    set strip_pitches [expr {int(ceil(($core_height - $shortest) / $m4_pitch - 1e-6))}]
    set strip [expr {$strip_pitches * $m4_pitch}]
    set trimmed_height [expr {floor(($core_height - $strip) / $row_height + 1e-6) * $row_height}]
} elseif {$revision ne "base"} {
    error "FLOW_REVISION is '$revision', not base or trim"
}

puts [format "flow: cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
puts [format "flow: tile %.3f um, macro row %.3f um, centre gap %.3f um" [expr {$tile_sites * $site_width}] \
    [expr {$row_sites * $site_width}] [expr {$gap_sites * $site_width}]]
puts [format "flow: core %.3f x %.3f um, aspect %.2f, channel %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {$channel_sites * $site_width}] \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
if {$revision eq "trim"} {
    puts [format "flow: trimmed revision, strip %.3f um (%d M4 pitches), %.2f%% over the core less the strip" \
        $strip $strip_pitches [expr {100 * ($cell_area + $macro_area) / $core_width / ($core_height - $strip)}]]
    puts [format "flow: trimmed core %.3f x %.3f um (%d rows), utilization %.2f%%" $core_width $trimmed_height \
        [expr {round($trimmed_height / $row_height)}] [expr {100 * ($cell_area + $macro_area) / $core_width / $trimmed_height}]]
}

# Make the die and rows
# The margin is 40 sites by 8 rows, wide enough for the pin stubs.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y - $strip}]
set core_bottom [expr {$die_height - $margin_y - $trimmed_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $core_bottom [expr {$margin_x + $core_width}] [expr {$die_height - $margin_y}]]

# Make the rows of the trimmed core again
# initialize_floorplan snaps the core's corner to whole rows counted from the
# die's south edge (IFP-0028), which would move every row off its base place.
# The rows are made again from the south margin up, each with the orientation
# of the base row in its place, and the core area follows them.
if {$strip > 0} {
    set rows [$block getRows]
    set row_x [lindex [[lindex $rows 0] getOrigin] 0]
    set row_sites [[lindex $rows 0] getSiteCount]
    foreach row $rows {
        odb::dbRow_destroy $row
    }
    set row_count [expr {round($trimmed_height / $row_height)}]
    set rows_cut [expr {round($core_height / $row_height) - $row_count}]
    set row_bottom [expr {round($core_bottom * $dbu)}]
    for {set row 0} {$row < $row_count} {incr row} {
        set orient [expr {($row + $rows_cut) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$row $site $row_x [expr {$row_bottom + $row * [$site getHeight]}] $orient \
            HORIZONTAL $row_sites [$site getWidth]
    }
    $block setCoreArea [odb::new_Rect $row_x $row_bottom [expr {$row_x + $row_sites * [$site getWidth]}] \
        [expr {$row_bottom + $row_count * [$site getHeight]}]]
    puts [format "flow: trimmed die %.3f x %.3f um, %d rows, south margin %.3f um" $die_width $die_height \
        $row_count $core_bottom]
}

# Make the tracks
# The platform's track offsets count from the die's south edge. The trimmed
# die's south edge lies higher by the strip, so each layer's offset in y is
# moved back by the strip, which keeps every track where the base has it,
# measured from the north edge. The rows stay on the M2 track pattern that way.
if {$strip > 0} {
    rename make_tracks platform_make_tracks
    proc make_tracks {layer args} {
        set offset [expr {round([dict get $args -y_offset] * 1000)}]
        set pitch [expr {round([dict get $args -y_pitch] * 1000)}]
        dict set args -y_offset [expr {(($offset - round($::strip * 1000)) % $pitch) / 1000.0}]
        platform_make_tracks $layer {*}$args
    }
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# Place the bank SRAMs
# Each tile has its deadline SRAM mirrored so the pins face east into the
# channel, and its RTT SRAM unmirrored with the pins facing west. Banks 0 to 3
# lie west of the centre gap and 4 to 7 east of it.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
proc snap {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
# Macros stand on a row boundary that is also on the M4 track grid, since
# their signal pins are M4 bars one track apart: the common pitch of rows and
# M4 tracks is 2.16 um, and the M4 tracks start 12 nm above each multiple of
# 48 nm, as the pins do above the macro's origin.
set macro_pitch_y [expr {$row_height * $m4_pitch / [gcd [expr {round($row_height * 1000)}] [expr {round($m4_pitch * 1000)}]] * 1000}]
#
# The row stands at mid-height of the core, so the logic bands north and south
# of it are equal. In the trimmed revision that is mid-height of the trimmed
# core: kept at its base distance from the north edge, the row left the whole
# strip to the south band (34.6 um down to 22.4 um, north band 32.0 um) and the
# global route of trim-place-2 did not converge. Positions are snapped on the
# base's grid, which the strip moves down with the south edge.
set core_mid_base [expr {$core_bottom + $strip + $trimmed_height / 2}]
set macro_y [expr {[snap [expr {$core_mid_base - $sram_height / 2}] $margin_y $macro_pitch_y] - $strip}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set tile [expr {$end_sites + $bank * $tile_sites + ($bank >= $bank_count / 2 ? $gap_sites : 0)}]
    set x [expr {$margin_x + $tile * $site_width}]
    place_macro -macro_name [$deadline_sram($bank) getName] -location [list $x $macro_y] -orientation MY -exact
    set x [expr {$margin_x + ($tile + $sram_sites + $channel_sites) * $site_width}]
    place_macro -macro_name [$rtt_sram($bank) getName] -location [list $x $macro_y] -orientation R0 -exact
}

# Place the head SRAMs in the centre gap
# They stack at mid-height, level 2 with its pins to the west half of the gap
# and level 3 with its pins to the east half.
set head_width [expr {double([[$head2_sram getMaster] getWidth]) / $dbu}]
set head_height [expr {double([[$head2_sram getMaster] getHeight]) / $dbu}]
set gap_x [expr {$margin_x + ($end_sites + $bank_count / 2 * $tile_sites) * $site_width}]
set x [snap [expr {$gap_x + ($gap_sites * $site_width - $head_width) / 2}] $margin_x $site_width]
set middle $core_mid_base
set y [expr {[snap [expr {$middle + 2.0}] $margin_y $macro_pitch_y] - $strip}]
place_macro -macro_name [$head2_sram getName] -location [list $x $y] -orientation R0 -exact
set y [expr {[snap [expr {$middle - 2.0 - $head_height}] $margin_y $macro_pitch_y] - $strip}]
place_macro -macro_name [$head3_sram getName] -location [list $x $y] -orientation MY -exact

# Check the macros
# Each must lie in the core on the row and site grid, apart from every other.
set core [$block getCoreArea]
set overlaps 0
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        error "[$inst getName] is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "flow: [$inst getName] overlaps [$other getName]"
            incr overlaps
        }
    }
}
if {$overlaps} {
    error "macros overlap"
}
puts "flow: [llength $macros] macros placed legally"

# Keep cells off the macros' edges
# Rows stop 2 um short of each macro's sides, which leaves the channel's middle
# 8 um to the lane and room for the hold buffers at the SRAM pins, and 1 um
# above and below it.
set halo_x 2.0
set halo_y 1.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins
# The pins of each group are spread evenly over a span of one edge, in the
# order given, on the track grid of their layer. East and west pins use M4 and
# stay in the upper 60 um, clear of the strip that the trimmed revision takes
# from the south. North and south pins use M5. Each pin is one track wide along
# its edge and 0.24 um deep, so a pin on the east or west edge lies along its
# horizontal M4 track.
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}
suppress_message PPL 70
proc place_edge {side from to names} {
    set layer [expr {$side in {east west} ? "M4" : "M5"}]
    set size [expr {$side in {east west} ? {0.240 0.024} : {0.024 0.240}}]
    set pitch 0.048
    set offset 0.012
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set position [snap [expr {$from + $index * $step}] $offset $pitch]
        switch $side {
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
            east  { set location [list $::die_width $position] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "flow: $count pins on the $side edge from [format %.2f $from] to [format %.2f $to] um on $layer"
}
set centre [expr {$die_width / 2}]
place_edge north [expr {0.05 * $die_width}] [expr {$centre - 10.0}] [ports ack0_valid ack0_ready ack0_data*]
place_edge north [expr {$centre - 1.0}] [expr {$centre + 1.0}] [ports clk rst_n]
place_edge north [expr {$centre + 10.0}] [expr {0.95 * $die_width}] [ports ack1_valid ack1_ready ack1_data*]
place_edge south [expr {$centre - 10.0}] [expr {$centre + 10.0}] [ports exp_valid exp_ready exp_conn* exp_kind exp_space* exp_count*]
set band_top [expr {$die_height - 1.0}]
set band_bottom [expr {$die_height - 59.0}]
place_edge east $band_bottom $band_top [lreverse [ports cmd_valid cmd_ready cmd_op* cmd_conn* cmd_data* \
    cmd_rsp_valid cmd_rsp_ready cmd_rsp_status* cmd_rsp_conn* cmd_rsp_data* ring_out_valid ring_out_data* scan_out*]]
place_edge west $band_bottom $band_top [lreverse [ports time_us* ring_in_valid ring_in_data* \
    ring_clk ring_rst_n scan_en test_mode scan_in*]]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "flow: port [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced ports are not placed"
}

write_db $build_dir/2_floorplan.odb
puts "flow: wrote $build_dir/2_floorplan.odb"
