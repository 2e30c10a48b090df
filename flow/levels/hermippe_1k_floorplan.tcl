# Floorplan of the one-macro derivative

# Keep release 1.0's notch, west band and street grid
# Lanes 2 and 3's columns fill the notch's width below it, with a street on
# each side, and lanes 0 and 1's columns stand in the west leg.
set notch_height 1039.5
set west_band 112.32
set ceiling_area 5600000.0
set least_band 100.0

# Measure the 1024x64 template SRAM
set template_master [$db findMaster [lindex $macro_cells 0]]
set template_width [expr {[$template_master getWidth] / double($dbu)}]
set template_height [expr {[$template_master getHeight] / double($dbu)}]

# Project the routed cell area from the netlist with its scan flip-flops
# The low-power level grew from 360,811 um2 at the floorplan to 420,371 um2
# routed (run r115), with its tree, repair, hold cells and spares, and this
# level shares its tree, spares and repairs.
set routed_growth [expr {420371.0 / 360811.0}]
set projected_area [expr {$routed_growth * ($cell_area + $scan_growth)}]
set target_core_area [expr {($macro_area + $projected_area) / $target_utilization}]

# Lay out the columns
set west_column [snap [expr {$west_band + $street}] $site_width $margin_x up]
set notch_x [snap [expr {$west_column + $template_width + $street}] $site_width $margin_x up]
set column_a [snap [expr {$notch_x + $street}] $site_width $margin_x up]
set column_b [snap [expr {$column_a + $template_width + $street}] $site_width $margin_x up]
set die_width [expr {[snap [expr {$column_b + $template_width + $street - $margin_x}] $site_width $margin_x up] + $margin_x}]
set notch_width [expr {$die_width - $notch_x}]
set servo_offset [snap [expr {($template_width - $servo_width) / 2}] $site_width 0 down]

# Find the lowest notch on the row grid that meets the target utilization
# The core is the die less a margin all round, and the notch cuts its full
# height out of the core's north-east corner.
proc core_area_at {notch_y} {
    global die_width notch_width notch_height margin_x margin_y
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$notch_y + $notch_height - 2 * $margin_y}]
    return [expr {$core_width * $core_height - $notch_width * $notch_height}]
}
set notch_y [expr {($target_core_area + $notch_width * $notch_height) / ($die_width - 2 * $margin_x)
    - $notch_height + 2 * $margin_y}]
set notch_y [snap $notch_y $row_height $margin_y up]
set die_height [expr {$notch_y + $notch_height}]
set core_area [core_area_at $notch_y]

# Stand each lane's template above its servo, lanes 2 and 3 under the notch
set notch_upper [snap [expr {$notch_y - $halo - $template_height}] $row_height $margin_y down]
set notch_lower [snap [expr {$notch_upper - $channel - $servo_height}] $row_height $margin_y down]

# Stack lane 1's column above lane 0's in the west leg, from the top
set west_upper_1 [snap [expr {$die_height - $halo - $template_height}] $row_height $margin_y down]
set west_lower_1 [snap [expr {$west_upper_1 - $channel - $servo_height}] $row_height $margin_y down]
set west_upper_0 [snap [expr {$west_lower_1 - $halo - $template_height}] $row_height $margin_y down]
set west_lower_0 [snap [expr {$west_upper_0 - $channel - $servo_height}] $row_height $margin_y down]
set south_band [expr {$notch_lower - $halo}]
set south_west_band [expr {$west_lower_0 - $halo}]

# Stop where the outline breaks a rule of the plan
set box_area [expr {$die_width * $die_height}]
if {$box_area > $ceiling_area} {
    error [format "the L needs a box of %.0f um2, over the ceiling of %.0f um2" $box_area $ceiling_area]
}
if {$south_band < $least_band || $south_west_band < $least_band} {
    error [format "the logic bands are too thin: %.1f um under lanes 2 and 3, %.1f um under lane 0's column" \
        $south_band $south_west_band]
}
puts [format "Outline: %.2f x %.2f um, notch %.2f x %.2f um, box %.0f um2" \
    $die_width $die_height $notch_width $notch_height $box_area]
puts [format "Projected %.0f um2 of routed cells, %.0f um2 of macros, core %.0f um2 for %.0f um2 wanted" \
    $projected_area $macro_area $core_area $target_core_area]

# Return the macro places, the facing pairs and the report line of the bands
proc plan_macros {} {
    global west_column column_a column_b servo_offset west_upper_1 west_lower_1 west_upper_0 west_lower_0
    global notch_upper notch_lower south_band south_west_band west_band macro_cells
    lassign $macro_cells template servo
    foreach lane {0 1 2 3} {
        set template_$lane [lindex [lane_macros $lane u_store $template] 0]
        set servo_$lane [lindex [lane_macros $lane u_servo $servo] 0]
    }

    # Place the pairs, R0 above MX around each pin channel
    set placements [list \
        $template_1 $west_column $west_upper_1 R0 \
        $servo_1 [expr {$west_column + $servo_offset}] $west_lower_1 MX \
        $template_0 $west_column $west_upper_0 R0 \
        $servo_0 [expr {$west_column + $servo_offset}] $west_lower_0 MX \
        $template_2 $column_a $notch_upper R0 \
        $servo_2 [expr {$column_a + $servo_offset}] $notch_lower MX \
        $template_3 $column_b $notch_upper R0 \
        $servo_3 [expr {$column_b + $servo_offset}] $notch_lower MX]
    set pairs [list $template_1 $servo_1 $template_0 $servo_0 $template_2 $servo_2 $template_3 $servo_3]
    set bands [format "logic bands           %10.1f um under lanes 2 and 3, %.1f um under lane 0's column, west %.1f um" \
        $south_band $south_west_band $west_band]
    return [list $placements $pairs $bands]
}
