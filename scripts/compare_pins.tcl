# Pin comparison of the two revisions

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set base_file [setting PINS_BASE build/flow/final.odb]
set trim_file [setting PINS_TRIM build/trim/final.odb]
set table_file [setting PINS_TABLE build/pins/compare_pins.csv]
file mkdir [file dirname $table_file]

set misses 0
proc miss {text} {
    incr ::misses
    if {$::misses <= 40} {
        puts "compare_pins: MISS $text"
    }
}

# Read the pins of one database
# A signal pin is kept as its edge, layer, box and centre, in database units
# measured east from the west edge and south from the north edge. Supply pins
# keep only their layer, x and width, because their straps span the die's
# height.
proc read_pins {file} {
    if {![file exists $file]} {
        puts "compare_pins: no database at $file"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set pins [dict create]
    set supplies [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            set straps {}
            foreach box $boxes {
                lappend straps [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [$box getDX]]
            }
            dict set supplies $name [lsort -integer -index 1 [lsort -unique $straps]]
            continue
        }
        if {[llength $boxes] != 1} {
            miss "$name has [llength $boxes] pin shapes in $file"
            continue
        }
        set box [lindex $boxes 0]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } else {
            set edge none
        }
        dict set pins $name [dict create edge $edge layer [[$box getTechLayer] getName] \
            x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}] \
            y [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}] \
            width [$box getDX] height [$box getDY] \
            south_depth [expr {[$box yMax] - [$die yMin]}]]
    }
    set result [dict create dbu [$block getDbUnitsPerMicron] width [$die dx] height [$die dy] \
        pins $pins supplies $supplies]
    odb::dbDatabase_destroy $db
    return $result
}

puts "compare_pins: base $base_file"
set base [read_pins $base_file]
puts "compare_pins: trimmed $trim_file"
set trim [read_pins $trim_file]
set dbu [dict get $base dbu]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Compare the outlines
set strip [expr {[dict get $base height] - [dict get $trim height]}]
puts "compare_pins: die [um [dict get $base width]] x [um [dict get $base height]] um in the base,\
    [um [dict get $trim width]] x [um [dict get $trim height]] um trimmed, strip [um $strip] um"
if {[dict get $base width] != [dict get $trim width]} {
    miss "the die widths differ"
}

# Compare the pins one by one
# North, east and west pins must agree in edge, layer, size and place. South
# pins must stay on the south edge with the same layer, size, depth and x.
set base_pins [dict get $base pins]
set trim_pins [dict get $trim pins]
set table [open $table_file w]
puts $table "pin,edge,layer,base_x_um,base_y_um,trim_x_um,trim_y_um,width_um,height_um,verdict"
set counts [dict create north 0 east 0 west 0 south 0]
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base_pins] [dict keys $trim_pins]]]] {
    if {![dict exists $trim_pins $name]} {
        miss "$name is missing from the trimmed revision"
        puts $table "$name,,,,,,,,,missing from the trimmed revision"
        continue
    }
    if {![dict exists $base_pins $name]} {
        miss "$name is missing from the base"
        puts $table "$name,,,,,,,,,missing from the base"
        continue
    }
    set old [dict get $base_pins $name]
    set new [dict get $trim_pins $name]
    set edge [dict get $old edge]
    set faults {}
    foreach key {edge layer} {
        if {[dict get $old $key] ne [dict get $new $key]} {
            lappend faults "$key [dict get $new $key], not [dict get $old $key]"
        }
    }
    foreach key {width height x} {
        if {[dict get $old $key] != [dict get $new $key]} {
            lappend faults "$key [um [dict get $new $key]], not [um [dict get $old $key]] um"
        }
    }
    switch $edge {
        south {
            if {[dict get $old south_depth] != [dict get $new south_depth]} {
                lappend faults "depth from the south edge differs"
            }
        }
        north - east - west {
            if {[dict get $old y] != [dict get $new y]} {
                lappend faults "y [um [dict get $new y]], not [um [dict get $old y]] um from the north edge"
            }
        }
        default {
            lappend faults "not on an edge of the base"
        }
    }
    if {[llength $faults]} {
        miss "$name on the $edge edge: [join $faults {, }]"
        set verdict "differs"
    } else {
        set verdict [expr {$edge eq "south" ? "moved with the edge" : "same"}]
        dict incr counts $edge
    }
    puts $table [join [list $name $edge [dict get $old layer] [um [dict get $old x]] [um [dict get $old y]] \
        [um [dict get $new x]] [um [dict get $new y]] [um [dict get $old width]] [um [dict get $old height]] $verdict] ,]
}

# Compare the order and spacing of the south pins
proc south_row {pins} {
    set row {}
    dict for {name pin} $pins {
        if {[dict get $pin edge] eq "south"} {
            lappend row [list $name [dict get $pin x]]
        }
    }
    return [lsort -integer -index 1 $row]
}
set base_row [south_row $base_pins]
set trim_row [south_row $trim_pins]
set base_order [lmap pin $base_row {lindex $pin 0}]
set trim_order [lmap pin $trim_row {lindex $pin 0}]
if {$base_order ne $trim_order} {
    set index 0
    while {[lindex $base_order $index] eq [lindex $trim_order $index]} {
        incr index
    }
    miss "the south pins leave the base's order at place $index from the west:\
        [join [lrange $trim_order $index $index+1] {, }] for [join [lrange $base_order $index $index+1] {, }]"
}
set gaps_checked 0
for {set index 1} {$index < min([llength $base_row], [llength $trim_row])} {incr index} {
    set old_gap [expr {[lindex $base_row $index 1] - [lindex $base_row $index-1 1]}]
    set new_gap [expr {[lindex $trim_row $index 1] - [lindex $trim_row $index-1 1]}]
    if {$old_gap != $new_gap} {
        miss "south pins [lindex $trim_row $index-1 0] and [lindex $trim_row $index 0] are [um $new_gap] um apart, not [um $old_gap] um"
    }
    incr gaps_checked
}
puts "compare_pins: [llength $trim_row] south pins, order and $gaps_checked spacings compared"

# Compare the supply straps
foreach net [dict keys [dict get $trim supplies]] {
    if {![dict exists $base supplies $net]} {
        miss "supply $net has no pin in the base"
    }
}
foreach net [lsort [dict keys [dict get $base supplies]]] {
    set old [dict get $base supplies $net]
    if {![dict exists $trim supplies $net]} {
        miss "supply $net has no pin in the trimmed revision"
        continue
    }
    set new [dict get $trim supplies $net]
    if {$old ne $new} {
        miss "supply $net pins differ in layer, x or width ([llength $old] straps against [llength $new])"
    } else {
        puts "compare_pins: supply $net, [llength $old] straps on [lsort -unique [lmap strap $old {lindex $strap 0}]] at the same x"
    }
    foreach strap $old {
        lassign $strap layer x width
        set centre [um [expr {$x + $width / 2}]]
        if {$strap in $new} {
            puts $table "$net,supply,$layer,$centre,,$centre,,[um $width],,same"
        } else {
            puts $table "$net,supply,$layer,$centre,,,,[um $width],,differs"
        }
    }
}
close $table

dict for {edge count} $counts {
    puts "compare_pins: $count pins on the $edge edge agree"
}
puts "compare_pins: table in $table_file"
if {$misses} {
    puts "compare_pins: FAIL, $misses misses"
    exit 1
}
puts "compare_pins: PASS"
