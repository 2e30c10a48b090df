# Outlier guard ECO

source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage detail_route {slow fast}
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

set eco $::env(ECO_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the base cells, their places and masters, and the pins of every net
remove_fillers
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set base_pins {}
foreach net [$block getNets] {
    dict set base_pins [$net getName] [net_pins $net]
}
puts "Recorded [dict size $base] base cells"

# Take on the patched scan netlist
global_route -start_incremental
take_eco_netlist $eco/netlist/$design.v
set added [lmap inst [$block getInsts] {expr {[dict exists $base [$inst getName]] ? [continue] : $inst}}]
set flops [lmap inst $added {expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts "Added [llength $added] cells, [llength $flops] of them flip-flops"

# Return the number of sinks on a net
proc sinks {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# Find the ungated leaves of clk that carry six sinks at most. The registers
# of the register file sit behind clock gates, so the nearest such leaves serve.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$net getName]]} {
        continue
    }
    set config 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $base [$inst getName]]
            && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            set config $iterm
        }
    }
    if {$config ne 0 && [sinks $net] <= 6 && [llength [lmap iterm [$net getITerms] {expr {[dict exists $base [[$iterm getInst] getName]] ? [continue] : 1}}]] == 0} {
        lappend leaves [list $net [$config getInst]]
    }
}
puts "Found [llength $leaves] clock leaves with room"

# Hang each new flip-flop on the free leaf nearest the scan anchor, beside one of
# its registers, and take that register's reset and scan enable, whose buffer
# trees are local as well
set anchor [$block findInst [string map {[ \\[ ] \\]} $::env(ECO_SCAN_ANCHOR)]]
lassign [$anchor getLocation] anchor_x anchor_y
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set best {}
    foreach entry $leaves {
        lassign $entry net neighbour
        if {[sinks $net] > 6} {
            continue
        }
        lassign [$neighbour getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net $neighbour]
        }
    }
    if {$best eq {}} {
        error "no clock leaf has room for [$flop getName]"
    }
    lassign $best distance net neighbour
    foreach pin {CLK RESET_B SCE} {
        set source [[$neighbour findITerm $pin] getNet]
        if {$pin ne "CLK" && [sinks $source] >= 8} {
            continue
        }
        [$flop findITerm $pin] disconnect
        [$flop findITerm $pin] connect $source
    }
    $flop setLocation {*}[$neighbour getLocation]
    puts [format "%s on %s (%d sinks) beside %s, %.0f um from the anchor" [$flop getName] [$net getName] \
        [sinks $net] [$neighbour getName] [expr {$distance / double($dbu)}]]
}

# Put each lane's guard on the mean place of that lane's subtractor, whose
# outputs it reads, so that legalization packs it into the whitespace there
set centres {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_engine)\.u_error/} [$inst getName] -> engine]} {
        lassign [$inst getLocation] x y
        dict lappend centres $engine [list $x $y]
    }
}
foreach inst $added {
    if {[regexp {^(.*\.u_engine)\.u_guard/} [$inst getName] -> engine] && [dict exists $centres $engine]} {
        set places [dict get $centres $engine]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        $inst setLocation $x $y
    }
}

# Legalize the new cells in the whitespace, with every base cell locked
# A new cell can take the name of a base cell of another master: it is placed anew.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# Hold every base cell dont_touch, so that the repair sizes and buffers only
# the new logic and leaves the routed base as it stands
foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $base [$inst getName]]
}

# Repair slew, setup and hold of the new logic, and legalize what the repair adds
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

# Count what changed against the base
set removed 0
set moved 0
set resized 0
dict for {name fields} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $fields master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $base] + $removed}]
puts "ECO cells: added $added, removed $removed, resized $resized, moved $moved"

# Unroute each net whose pins changed, and route the changes
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "Rerouting $touched nets"
global_route -end_incremental
set_thread_count 6
detailed_route -output_drc $eco/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
set_thread_count $::env(THREADS)

# Count the router's markers left in its report
set markers 0
if {[file exists $eco/route_drc.rpt]} {
    set drc [open $eco/route_drc.rpt]
    foreach text [split [read $drc] \n] {
        if {[string match "violation type:*" [string trim $text]]} {
            incr markers
        }
    }
    close $drc
}
puts "Router markers left: $markers"
set antennas [check_antennas -report_file $eco/antenna.rpt]

# Fill the rows again with plain filler cells
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Save the revision, then the netlist without fill
write_db $eco/$design.odb
write_def $eco/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $eco/$design.v
puts "Wrote $eco/$design.odb, .def and .v"

# Report timing on extracted wires, read back from SPEF as sign-off reads them
set ::build [file dirname $eco]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/$design.spef
read_spef $eco/$design.spef
report_stage [file tail $eco] {slow fast} [list router_markers $markers antenna_nets $antennas \
    cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved]
exit
