# Timing ECO on the routed design

source flow/settings.tcl
source flow/reports.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage detail_route {slow fast}
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

set folder $build/route_eco
file mkdir $folder
set block [ord::get_db_block]

# Time on the routed wires
if {[info exists ::match_signoff_timing] && $::match_signoff_timing} {
    read_signoff_spefs $build/detail_route
} else {
    read_spef $build/detail_route/$design.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record the cells, their places and masters, and the pins of every net
remove_fillers
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_pins [all_net_pins]
global_route -start_incremental

# Repair the register skew by a level's own plan, before the timing repairs see the clock
if {[info exists route_eco_clock_plan]} {
    source $route_eco_clock_plan
}

# Size cells on the failing paths, then mend any hold that the sizing broke
# Sizing alone keeps the nets as routed, so only the resized cells' wires
# change. The flow's hold margins are spent already: repeating them on
# routed wires would pad over a thousand paths that sign-off passes.
repair_timing -setup -setup_margin $route_eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $route_eco_hold_margin

# Legalize the changed cells with every other cell locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

# Count and list what changed
set resized 0
set moved 0
set listing [open $folder/changed_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        puts $listing "added $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $routed $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        puts $listing "resized $name $master [[$inst getMaster] getName]"
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
close $listing
set added [expr {[llength [$block getInsts]] - [dict size $routed]}]
puts "Timing ECO cells: added $added, resized $resized, moved $moved"

# Route the changed nets and check antennas
lassign [reroute_changed $routed_pins $folder] touched markers
set antennas [check_antennas -report_file $folder/antenna.rpt]

# Fill the rows again with plain filler cells
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

save_routed $folder [list router_markers $markers antenna_nets $antennas \
    eco_cells_added $added eco_cells_resized $resized eco_cells_moved $moved eco_nets_rerouted [llength $touched]]
exit
