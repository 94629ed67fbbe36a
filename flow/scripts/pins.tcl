# Ganymede-PTO pin table

read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set views_dir $::env(FLOW_BUILD)/views
file mkdir $views_dir

# Find each pin shape's edge and centre
# A centre is given from the die's south-west corner and as its distance from
# the north edge, which both revisions share. Supply pins are the M9 straps.
set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                set edge supply
            } elseif {[$box xMin] <= [$die xMin]} {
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
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] $x $y [expr {[$die yMax] / double($dbu) - $y}] \
                [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
        }
    }
}

# Write the table
# It goes out under a temporary name first, so a failed session leaves no
# table that make would take for finished.
set table $views_dir/[$block getName]_pins.csv
set channel [open $table.new w]
puts $channel "pin,direction,edge,layer,x_um,y_um,from_north_um,width_um,height_um"
foreach row [lsort -dictionary -index 0 [lsort -real -index 4 $rows]] {
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f" {*}$row]
}
close $channel
file rename -force $table.new $table
puts "pins: wrote $table, [llength $rows] pin shapes"
