# Pin table of the one-macro derivative

source flow/settings.tcl
read_db $build/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output $::env(PIN_TABLE)

# Find the notch's inner corner from the die polygon
set die [$block getDieArea]
set notch_x {}
set notch_y {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / $dbu}]
        set notch_y [expr {$y / $dbu}]
    }
}
if {$notch_x eq {}} {
    error "the die of $build/floorplan/$design.odb has no inner corner"
}
puts [format "Notch corner at %.2f, %.2f um" $notch_x $notch_y]

# Move release 1.0's pins with the corner they belong to
# Release 1.0's inner corner is at 1017.12, 1028.16 um. South pins east of
# the elbow and west pins above the notch's foot move with the corner, and
# the others keep their places, so every edge keeps its pin order. The notch
# moves by whole rows, so every pin stays on its routing track.
set released_x 1017.12
set released_y 1028.16
set shift_x [expr {$notch_x - $released_x}]
set shift_y [expr {$notch_y - $released_y}]
set rows {}
set released [open flow/pin_places.txt]
foreach line [split [read $released] \n] {
    if {$line eq {} || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line port layer x y width height
    if {$layer eq $supply_pin_layer} {
        continue
    }
    if {$y < 1.0 && $x > $released_x} {
        set x [expr {$x + $shift_x}]
    } elseif {$x < 1.0 && $y > $released_y} {
        set y [expr {$y + $shift_y}]
    } elseif {$x >= 1.0 && $y >= 1.0} {
        set x [expr {$x + $shift_x}]
        set y [expr {$y + $shift_y}]
    }
    lappend rows [format "%s %s %.3f %.3f %.3f %.3f" $port $layer $x $y $width $height]
}
close $released

# Check that every port has exactly one place, then write the table
set ports [lsort [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]]
set placed [lsort [lmap row $rows {lindex $row 0}]]
if {$ports ne $placed} {
    error "the table places [llength $placed] pins, the design has [llength $ports] signal ports"
}
set table [open $output w]
puts $table "# Pin places of the one-macro derivative"
puts $table "# Written by flow/levels/hermippe_1k_pins.tcl: port, layer, centre x and y, width and height in um"
puts $table [join $rows \n]
close $table
puts "Wrote [llength $rows] pin places to $output"
