# Global route

source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage cts {slow fast}

# Estimate wires as the extraction rules will find them
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the level's own wire values where it sets them
if {[info exists global_route_wire_values]} {
    read_wire_values $global_route_wire_values
}

# Hold back track capacity for the detailed router
# Crowded Metal2 and Metal3 slow detailed routing most, so they give up more.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route, and stop on any overflow
# The congestion report lists the gcell edges that use the tracks held back
# above, which the detailed router may still take.
global_route -congestion_report_file $build/global_route/congestion.rpt
set crowded 0
if {[file exists $build/global_route/congestion.rpt]} {
    set congestion [open $build/global_route/congestion.rpt]
    foreach text [split [read $congestion] \n] {
        if {[string match "violation type:*" $text]} {
            incr crowded
        }
    }
    close $congestion
}
puts "Global route has no overflow, and $crowded gcell edges use tracks held back"

# Repair timing on the global routes, with the same hold margin as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin 15
enable_budget add
repair_timing -setup
enable_budget remove
add_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin

# Repair the limits again behind timing repair, whose new buffers and
# remapped cells are not held to them
repair_design -cap_margin $cap_margin -slew_margin 15

# Buffer the SRAM data outputs that timing repair has left on long nets
# Timing repair remapped the reader of one SRAM data output 230 um from its
# pin, after the buffers of the placement stage were set, and sign-off then
# read 73 fF on the pin against its limit of 64 fF.
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set late_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > 150 * $dbu} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set name sram_late_buffer_$late_buffers
        set buffer [odb::dbInst_create $block $sram_buffer $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        incr late_buffers
    }
}
global_connect
puts "Buffered $late_buffers SRAM data outputs whose readers moved far from the pin"
keep_eco_room
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report the length of every SRAM net of lanes 2 and 3 from its guides
# A guide is one gcell wide across its direction, so its length beyond that
# counts. The SRAM clock branches are long by design and are listed, not counted.
set length_report [open $build/global_route/sram_nets.rpt w]
puts $length_report "net macro_pin length_um"
set longest 0.0
set longest_net {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^lane\\\[[23]\\\]} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set length 0.0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {$length + (max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / double($dbu)}]
        }
        puts $length_report [format "%s %s/%s %.1f" [$net getName] [$inst getName] [[$iterm getMTerm] getName] $length]
        if {[$net getSigType] eq "SIGNAL" && $length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
    }
}
close $length_report
puts [format "Longest SRAM signal net of lanes 2 and 3: %s, %.0f um" $longest_net $longest]

# Repair antennas with diodes, keeping a margin under the allowed ratios
# At a margin of 20% an SRAM address net still read 217 against 200 once
# routed, so the margin is 40%.
repair_antennas sg13g2_antennanp -ratio_margin 40
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build/global_route/antenna.rpt]

# Report timing on the global routes, on the level's forecast of the routed wires where it sets one
estimate_parasitics -global_routing
if {[info exists global_route_forecast]} {
    forecast_routed_wires $build/global_route
}
report_stage global_route {slow fast} [list overflow 0 crowded_edges $crowded longest_sram_net_um [format %.0f $longest] \
    antenna_nets $antennas]

save_stage global_route
exit
