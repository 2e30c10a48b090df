# Pin placement

source flow/settings.tcl
open_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the outline and the notch corner back from the die
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set notch_x [expr {$x / double($dbu)}]
        set notch_y [expr {$y / double($dbu)}]
    }
}

# Take lanes 2 and 3 from the span of their template macros
foreach lane {2 3} {
    set low $die_width
    set high 0
    foreach inst [$block getInsts] {
        if {[string match "lane\\\[$lane\\\].u_store.*" [string map {\\ {}} [$inst getName]]]
            && [[$inst getMaster] isBlock]} {
            set low [expr {min($low, [[$inst getBBox] xMin] / double($dbu))}]
            set high [expr {max($high, [[$inst getBBox] xMax] / double($dbu))}]
        }
    }
    set lane_span($lane) [list $low $high]
}

# Put the ADC and DAC pins of each lane on the south edge below its logic, lane 0 furthest west
set elbow_half 30.0
set lane_span(0) [list 40.0 [expr {$notch_x / 2 - 20}]]
set lane_span(1) [list [expr {$notch_x / 2 + 20}] [expr {$notch_x - 2 * $elbow_half}]]
foreach lane {0 1 2 3} {
    lassign $lane_span($lane) low high
    set_io_pin_constraint -pin_names [get_ports "adc${lane}_* dac${lane}_*"] \
        -region [format "bottom:%.2f-%.2f" $low $high]
}

# Put the core clock and reset on the south edge at the elbow
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region [format "bottom:%.2f-%.2f" [expr {$notch_x - $elbow_half}] [expr {$notch_x + $elbow_half}]]

# Put the corrected samples beside the south-west block on the west edge, then the link, then scan
set link_top [expr {$notch_y + 200}]
set_io_pin_constraint -pin_names [get_ports corrected*] -region [format "left:40-%.2f" $notch_y]
set_io_pin_constraint -pin_names [get_ports {cmd_* link_clk link_rst_n}] \
    -region [format "left:%.2f-%.2f" $notch_y $link_top]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in* scan_out*}] \
    -region [format "left:%.2f-%.2f" $link_top [expr {$die_height - 40}]]

# Put the stimulator pins on the notch edges at the inner corner
# Strobe and slot go on the notch's south edge over street A, site on its
# west edge in the gap below the west column, each pin centred on a track.
# Each touches the notch edge, whose obstructions the floorplan steps back.
set pitch 8.0
set offset 12.0
foreach port {stim_strobe stim_slot[0] stim_slot[1] stim_slot[2]} {
    set x [expr {round(($notch_x + $offset) / 0.48) * 0.48}]
    place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$notch_y - 0.36}]] -pin_size {0.2 0.72}
    set offset [expr {$offset + $pitch}]
}
set offset 12.0
foreach port {stim_site[0] stim_site[1] stim_site[2] stim_site[3] stim_site[4]} {
    set y [expr {round(($notch_y + $offset) / 0.42) * 0.42}]
    place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_x - 0.36}] $y] -pin_size {0.72 0.2}
    set offset [expr {$offset + $pitch}]
}

# Place the other pins within their regions
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_stage pins
exit
