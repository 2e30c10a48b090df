# Detailed placement

source flow/settings.tcl
open_stage scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the mean place of some instances
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Hold the split ties dont_touch, so that repair leaves them as they are
foreach inst [$block getInsts] {
    if {[string match tie_split_* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Put a buffer at each SRAM data output whose net is long
# The field multiplexers that read a data output lie along the macro, and
# the extracted wire loaded some outputs over their limit of 64 fF where the
# estimate kept them under it. A buffer at the pin leaves the macro one short
# wire and drives the rest. From 150 um of half-perimeter, at about 0.17 fF
# a micron on Metal2 and Metal3, the wire alone can reach half the limit.
set sram_reach [expr {150 * $dbu}]
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# Fix a buffer on the free row site nearest a pin
# Legalization moved one buffer 254 um from its pin where the channel was
# full, so each buffer is fixed on a site before the other cells are legalized
# around it.
set farthest_buffer 0
proc place_at_pin {buffer x y} {
    global block taken_sites farthest_buffer
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$x < [$box xMin] || $x > [$box xMax] - $width} {
            continue
        }
        set step [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq {} || $step < [lindex $best 0]} {
            set best [list $step $row]
        }
    }
    if {$best eq {}} {
        error "no row reaches x = $x for [$buffer getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
    for {set shift 0} {$shift < 200} {incr shift} {
        set left [expr {$first + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $site}]
        set free [expr {$left >= [$box xMin] && $left + $width <= [$box xMax]}]
        foreach {low high} [expr {[info exists taken_sites($row)] ? $taken_sites($row) : {}}] {
            if {$left < $high && $left + $width > $low} {
                set free 0
            }
        }
        if {$free} {
            break
        }
    }
    lappend taken_sites($row) $left [expr {$left + $width}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [$box yMin]
    $buffer setPlacementStatus FIRM
    set farthest_buffer [expr {max($farthest_buffer, abs($left + $width / 2 - $x) + abs([$box yMin] - $y))}]
}

set sram_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [half_perimeter $net] < $sram_reach} {
            continue
        }
        set name sram_out_buffer_$sram_buffers
        set buffer [odb::dbInst_create $block $sram_buffer $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        lassign [$iterm getAvgXY] found x y
        place_at_pin $buffer $x $y
        incr sram_buffers
    }
}
puts "Buffered $sram_buffers SRAM data outputs, the farthest [format %.1f [expr {$farthest_buffer / double($dbu)}]] um from its pin"

# Place spare gates beside each lane's subtractor, inputs tied low
# They serve the ECO revision's outlier guard, which reads d and gates the
# lane's write enable, and repair and legalization leave them where they are.
set spare_kinds {
    sg13g2_a22oi_1 16 sg13g2_nor2_1 12 sg13g2_inv_1 12 sg13g2_nand2_1 8 sg13g2_o21ai_1 8
    sg13g2_nand4_1 6 sg13g2_nor4_1 4 sg13g2_a21oi_1 4 sg13g2_nand3_1 4 sg13g2_or2_1 4
    sg13g2_nor3_1 2 sg13g2_and2_1 2 sg13g2_xnor2_1 2
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set spares {}
set spare_ties 0
proc tie_input {iterm x y} {
    global block tie_low spare_ties spare_tie_net spare_tie_loads
    if {![info exists spare_tie_net] || $spare_tie_loads >= 8} {
        set tie [odb::dbInst_create $block $tie_low spare_tie_$spare_ties]
        set spare_tie_net [odb::dbNet_create $block spare_tie_${spare_ties}_net]
        [$tie findITerm L_LO] connect $spare_tie_net
        lappend ::spares $tie
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set spare_tie_loads 0
        incr spare_ties
    }
    $iterm connect $spare_tie_net
    incr spare_tie_loads
}
# A level without an ECO spreads them over the lane's logic instead, each
# place taken from a cell of the lane in the order of rows, and gives each
# spare a tie of its own, so that no tie net runs between them.
set spare_total [tcl::mathop::+ {*}[lmap {kind number} $spare_kinds {set number}]]
foreach lane $lanes {
    lassign [centre [insts_with_prefix "lane\\\[$lane\\\].u_engine.u_error/"]] x y
    if {$spread_spares} {
        set lane_cells [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}}}} \
            [lmap inst [insts_with_prefix "lane\\\[$lane\\\]."] {
                expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]]
    }

    # Deal the kinds out over clusters of neighbouring spares, side by side
    # at one place each, so that a cluster's spares share their ties
    if {$spread_spares && $spare_cluster > 1} {
        set spare_masters {}
        foreach {kind number} $spare_kinds {
            lappend spare_masters {*}[lrepeat $number $kind]
        }
        set clusters [expr {($spare_total + $spare_cluster - 1) / $spare_cluster}]
        for {set cluster 0} {$cluster < $clusters} {incr cluster} {
            set anchor [lindex $lane_cells [expr {int(($cluster + 0.5) * [llength $lane_cells] / $clusters)}]]
            lassign [$anchor getLocation] spare_x spare_y
            unset -nocomplain spare_tie_net
            for {set count $cluster} {$count < $spare_total} {incr count $clusters} {
                set master [[ord::get_db] findMaster [lindex $spare_masters $count]]
                set inst [odb::dbInst_create $block $master spare_lane${lane}_$count]
                $inst setLocation [expr {$spare_x + $count / $clusters * 6 * $dbu}] $spare_y
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        tie_input $iterm $spare_x $spare_y
                    }
                }
                lappend spares $inst
            }
        }
        continue
    }
    set count 0
    foreach {kind number} $spare_kinds {
        set master [[ord::get_db] findMaster $kind]
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master spare_lane${lane}_$count]
            if {$spread_spares} {
                set anchor [lindex $lane_cells [expr {int(($count + 0.5) * [llength $lane_cells] / $spare_total)}]]
                lassign [$anchor getLocation] spare_x spare_y
                unset -nocomplain spare_tie_net
            } else {
                set spare_x [expr {$x + ($count % 8 - 4) * 6 * $dbu}]
                set spare_y [expr {$y + ($count / 8 - 4) * 4 * $dbu}]
            }
            $inst setLocation $spare_x $spare_y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    tie_input $iterm $spare_x $spare_y
                }
            }
            lappend spares $inst
            incr count
        }
    }
}
global_connect
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
puts "Placed [llength $spares] spare gates with $spare_ties ties"

# Count the clustered spares and their ties by lane and kind
if {$spread_spares && $spare_cluster > 1} {
    set tally [dict create]
    foreach inst $spares {
        set kind [string map {sg13g2_ {}} [[$inst getMaster] getName]]
        if {[regexp {^spare_lane([0-9]+)_} [$inst getName] -> lane]} {
            dict incr tally "$kind $lane"
            dict incr tally "placed $lane"
        } else {
            set reader [lindex [lmap iterm [[[$inst findITerm L_LO] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
            regexp {^spare_lane([0-9]+)_} $reader -> lane
            dict incr tally "tie $lane"
            dict incr tally "tie_loads $lane" [expr {[llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1}]
        }
    }
    set kinds [lsort -unique [lmap {kind number} $spare_kinds {string map {sg13g2_ {}} $kind}]]
    set rows [concat $kinds {placed tie tie_loads}]
    set labels {tie ties tie_loads "tied pins"}
    set rule "[string repeat = 9]  [join [lrepeat [llength $lanes] [string repeat = 6]] {  }]"
    file mkdir $build/detail_place
    set table [open $build/detail_place/spares.rst w]
    puts $table $rule
    puts $table [format "%-9s  %s" Spare [join [lmap lane $lanes {format "Lane %d" $lane}] {  }]]
    puts $table $rule
    foreach row $rows {
        set counts [lmap lane $lanes {
            format %-6d [expr {[dict exists $tally "$row $lane"] ? [dict get $tally "$row $lane"] : 0}]}]
        set label [expr {[dict exists $labels $row] ? [dict get $labels $row] : $row}]
        puts $table [string trimright [format "%-9s  %s" $label [join $counts {  }]]]
    }
    puts $table $rule
    close $table
    puts "Wrote $build/detail_place/spares.rst"
}

# Buffer the chains, repair slew, load and fanout, then setup with ideal clocks
estimate_parasitics -placement
repair_design
enable_budget add
repair_timing -setup
enable_budget remove

# Legalize and improve
keep_eco_room
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report area and timing at the slow corner
file mkdir $build/detail_place
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/detail_place/timing.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 3 >> $build/detail_place/timing.rpt

# Report the template loop and the SRAM reads of each lane
# A level whose store names its SRAMs otherwise gives their pattern.
if {![info exists store_macro_pattern]} {
    set store_macro_pattern u_store.macro*.u_sram.u_macro
}
set report [open $build/detail_place/lanes.rpt w]
puts $report "lane  loop slack  template read slack  servo read slack (ns)"
foreach lane $lanes {
    set loop [find_timing_paths -path_delay max -to [get_pins "lane\\\[$lane\\\].u_engine.templates*/D"]]
    set store [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].$store_macro_pattern"]]
    set servo [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].u_servo.u_sram.u_macro"]]
    puts $report [format "%4d  %10.3f  %19.3f  %16.3f" $lane \
        [get_property $loop slack] [get_property $store slack] [get_property $servo slack]]
}
close $report
set report [open $build/detail_place/lanes.rpt]
puts [read $report]
close $report

save_stage detail_place
exit
