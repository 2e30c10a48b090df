# Outlier guard ECO

source flow/settings.tcl
source flow/reports.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage detail_route {slow fast}
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

set eco $::env(ECO_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the base cells, their places and masters, and the pins of every net
remove_fillers
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_pins [all_net_pins]
puts "Recorded [dict size $base] base cells"

# Return a base net by name, or a new one of that name
proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}
proc base_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the base has no net $name"
    }
    $net setDoNotTouch 0
    return $net
}

# Return a name with its brackets escaped, as the layout writes bus bits
# An unescaped bracket reads as a bus index in the DEF and the parasitics,
# and would part the name from the netlist's.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Copy the cells of one part into the layout under a prefix
# The part's ports map to nets by the dictionary ports (bit name to net);
# its inner nets take the prefix. Scan twins replace its flip-flops.
proc insert_part {cells_file prefix ports} {
    set block [ord::get_db_block]
    set created {}
    set listing [open $cells_file]
    foreach line [split [read $listing] \n] {
        if {[string trim $line] eq {}} {
            continue
        }
        lassign $line master name pins
        if {[dict exists $::scan_twins $master]} {
            set master [dict get $::scan_twins $master]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "$prefix[escaped $name]"]
        foreach {pin net} $pins {
            if {[dict exists $ports $net]} {
                set target [dict get $ports $net]
            } else {
                set target [named_net "$prefix[escaped $net]"]
            }
            [$inst findITerm $pin] connect $target
        }
        lappend created $inst
    }
    close $listing
    return $created
}
proc bit {name index} {
    return "$name\\\[$index\\\]"
}

global_route -start_incremental
set added {}
set parts $eco/parts

# Insert the threshold register beside the register file
set ports [dict create clk [base_net clk] reset_n [base_net rst_n] write_enable [base_net write_enable]]
for {set i 0} {$i < 8} {incr i} {
    dict set ports "write_address\[$i\]" [base_net [bit u_bridge.held_address $i]]
}
for {set i 0} {$i < 4} {incr i} {
    dict set ports "write_data\[$i\]" [base_net [bit u_bridge.held_data $i]]
    dict set ports "threshold\[$i\]" [named_net [bit u_config.outlier_threshold $i]]
}
set register [insert_part $parts/threshold_register.cells u_config.u_threshold. $ports]
lappend added {*}$register
set flops [lmap inst $register {expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# Insert a threshold decoder for each pair of lanes
foreach pair {0 1} {
    set ports {}
    for {set i 0} {$i < 4} {incr i} {
        dict set ports "threshold\[$i\]" [base_net [bit u_config.outlier_threshold $i]]
    }
    for {set i 0} {$i < 16} {incr i} {
        dict set ports "at_or_above\[$i\]" [named_net [bit "lane_pair\\\[$pair\\\].threshold_mask" $i]]
        dict set ports "below\[$i\]" [named_net [bit "lane_pair\\\[$pair\\\].threshold_below" $i]]
    }
    lappend added {*}[insert_part $parts/threshold_mask.cells "lane_pair\\\[$pair\\\].u_mask/" $ports]
}

# Insert each lane's guard between its write-enable root and the root's readers
foreach lane {0 1 2 3} {
    set engine "lane\\\[$lane\\\].u_engine"
    set pair [expr {$lane / 2}]
    set root [base_net $engine.update_enable]
    set gated [named_net $engine.gated_update_enable]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $gated
        }
    }
    set ports [dict create enable $root gated_enable $gated]
    for {set i 4} {$i < 16} {incr i} {
        dict set ports "term\[$i\]" [base_net [bit "lane\\\[$lane\\\].u_ingest.p2_term" $i]]
    }
    for {set i 3} {$i < 17} {incr i} {
        dict set ports "error_high\[$i\]" [base_net [bit $engine.error $i]]
    }
    for {set i 0} {$i < 3} {incr i} {
        dict set ports "template_low\[$i\]" [base_net [bit $engine.selected $i]]
    }
    for {set i 0} {$i < 16} {incr i} {
        dict set ports "at_or_above\[$i\]" [base_net [bit "lane_pair\\\[$pair\\\].threshold_mask" $i]]
        dict set ports "below\[$i\]" [base_net [bit "lane_pair\\\[$pair\\\].threshold_below" $i]]
    }
    lappend added {*}[insert_part $parts/outlier_guard.cells "$engine.u_guard/" $ports]
}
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

# Return the base net on a pin of the base flip-flops that has room for one
# more load and lies nearest a place, among flip-flops whose names match
proc nearest_net {pin pattern x y} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::base [$inst getName]] || ![string match $pattern [$inst getName]]
            || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [sinks $net] >= 8} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        error "no $pin net of $pattern has room for a load"
    }
    return [lindex $best 1]
}

# Hang each new flip-flop on the free leaf nearest the scan anchor, and give
# it the reset and scan enable of the nearest register-file flip-flops whose
# buffers have room, since those carry the reset that the register file takes
set anchor [$block findInst [string map {[ \\[ ] \\]} $::env(ECO_SCAN_ANCHOR)]]
lassign [$anchor getLocation] anchor_x anchor_y
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
foreach flop $flops {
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
    lassign [$neighbour getLocation] x y
    foreach {pin source} [list CLK $net RESET_B [nearest_net RESET_B u_config.* $x $y] SCE [nearest_net SCE * $x $y]] {
        [$flop findITerm $pin] disconnect
        [$flop findITerm $pin] connect $source
    }
    $flop setLocation $x $y
    puts [format "%s on %s (%d sinks) beside %s, %.0f um from the anchor" [$flop getName] [$net getName] \
        [sinks $net] [$neighbour getName] [expr {$distance / double($dbu)}]]
}

# Return the scan input that follows a net, through any hold buffers and
# inverter pairs
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                || [string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                set found [next_scan_input $output]
                if {$found ne {}} {
                    return $found
                }
            }
        }
    }
    return {}
}

# Trace the core chains of the base from their scan inputs
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 7} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set input [next_scan_input $net]] ne {}} {
        set flop [$input getInst]
        dict set chain_of $flop $chain
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    dict set chain_length $chain $length
}
puts "Core chains of the base: [dict values $chain_length] flip-flops"

# Splice each new flip-flop into the shortest core chain, after the base
# flip-flop of that chain nearest to it, so that the chains stay within one
# flip-flop of each other and the scan wires stay short
foreach flop $flops {
    set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
    lassign [$flop getLocation] x y
    set best {}
    dict for {base_flop chain} $chain_of {
        if {[dict get $chain_length $chain] != $shortest} {
            continue
        }
        lassign [$base_flop getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $base_flop $chain]
        }
    }
    lassign $best distance after chain
    set next_input [next_scan_input [[$after findITerm Q] getNet]]
    [$flop findITerm SCD] disconnect
    if {$next_input eq {}} {
        error "[$after getName] ends chain $chain, which this script does not extend"
    }
    set previous [$next_input getNet]
    $next_input disconnect
    [$flop findITerm SCD] connect $previous
    $next_input connect [[$flop findITerm Q] getNet]
    dict set chain_of $flop $chain
    dict incr chain_length $chain
    puts [format "Spliced %s into chain %d after %s, %.0f um away" [$flop getName] $chain [$after getName] \
        [expr {$distance / double($dbu)}]]
}
puts "Core chains of the revision: [dict values $chain_length] flip-flops"

# Check that no new cell is left on a port's net
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {clk rst_n}} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left on the port net [$net getName]"
        }
    }
}

# Find the mean place of each lane's subtractor, whose outputs the guard reads
set centres {}
foreach lane {0 1 2 3} {
    set places [lmap inst [insts_with_prefix "lane\\\[$lane\\\].u_engine.u_error/"] {$inst getLocation}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    dict set centres $lane [list $x $y]
}

# Return the lanes whose spares and room a new cell takes, by its name
# A lane's guard and gates take that lane's, and a pair's threshold decoder
# takes those of both its lanes.
proc lanes_of {name} {
    if {[regexp {^lane\\\[([0-9])\\\]\.} $name -> lane]} {
        return [list $lane]
    }
    if {[regexp {^lane_pair\\\[([0-9])\\\]\.} $name -> pair]} {
        return [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    }
    return {}
}

# Return the mean place of the base cells on a cell's nets
proc base_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $::base [[$other getInst] getName]]} {
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# List the free spare gates of each lane, those whose output drives nothing
set free_spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_lane([0-9])_} [$inst getName] -> lane]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] eq "NULL"} {
            dict lappend free_spares $lane $inst
        }
    }
}

# Replace each new gate by a free spare of the same function nearest its nets
# The spare keeps its place and takes the gate's connections in place of its
# ties, so it counts as neither added nor moved. A spare of another drive
# strength serves too, and the repair may size it.
proc function_of {master} {
    return [regsub {_[0-9]+$} [$master getName] {}]
}
set reused {}
foreach inst $added {
    if {$inst in $flops} {
        continue
    }
    set lanes [lanes_of [$inst getName]]
    set target [base_centre $inst]
    if {$lanes eq {} || $target eq {}} {
        continue
    }
    lassign $target x y
    set best {}
    foreach lane $lanes {
        if {![dict exists $free_spares $lane]} {
            continue
        }
        foreach spare [dict get $free_spares $lane] {
            if {[function_of [$spare getMaster]] ne [function_of [$inst getMaster]]} {
                continue
            }
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $spare $lane]
            }
        }
    }
    if {$best eq {}} {
        continue
    }
    lassign $best distance spare lane
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$spare findITerm $pin] connect $net
    }
    dict set free_spares $lane [lsearch -all -inline -not -exact [dict get $free_spares $lane] $spare]
    lappend reused $spare
}
set added [lmap inst [$block getInsts] {expr {[dict exists $base [$inst getName]] ? [continue] : $inst}}]
puts "Took [llength $reused] spare gates for new gates, [llength $added] cells are new"

# Put each new gate of a lane or pair on the mean place of its subtractors,
# so that legalization packs it into the room there
foreach inst $added {
    set lanes [lanes_of [$inst getName]]
    if {$lanes eq {} || $inst in $flops} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap lane $lanes {lindex [dict get $centres $lane] 0}]] / [llength $lanes]}]
    set y [expr {[tcl::mathop::+ {*}[lmap lane $lanes {lindex [dict get $centres $lane] 1}]] / [llength $lanes]}]
    $inst setLocation $x $y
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

# Hold every base cell but the spares taken dont_touch, so that the repair
# sizes and buffers only the new logic and leaves the routed base as it stands
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[dict exists $base [$inst getName]] && $inst ni $reused}]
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

# List the removed and the added cells
set listing [open $eco/changed_cells.txt w]
dict for {name fields} $base {
    if {[$block findInst $name] eq "NULL"} {
        puts $listing "removed $name [lindex $fields 0]"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        puts $listing "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach spare $reused {
    puts $listing "spare [$spare getName] [[$spare getMaster] getName]"
}
close $listing

# Unroute each net whose pins changed, and route the changes
lassign [reroute_changed $base_pins $eco] touched markers
set antennas [check_antennas -report_file $eco/antenna.rpt]

# Fill the rows again with plain filler cells
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Save the revision and report it
save_routed $eco [list router_markers $markers antenna_nets $antennas \
    cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved]
exit
