# Guard off at k = 15, metal only

source flow/settings.tcl
source flow/reports.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage eco {slow fast}
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

set meco $::env(MECO_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every cell with its master and place, and the pins of every net
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [all_net_pins]
puts "Recorded [dict size $start] cells"

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the ECO revision has no net $name"
    }
    return $net
}
proc bit {name index} {
    return "$name\\\[$index\\\]"
}
proc master_of {inst} {
    return [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc readers_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Move one pin to another net
set rewired {}
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::rewired [list [pin_name $iterm] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Return the net, among a net and the buffered copies of it, that has a pin
# nearest a cell
proc nearest_copy {net inst} {
    set copies [list $net]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        foreach iterm [readers_of [lindex $copies $i]] {
            set reader [$iterm getInst]
            if {[string match sg13g2_buf_* [master_of $reader]]} {
                lappend copies [[$reader findITerm X] getNet]
            }
        }
    }
    set best {}
    foreach copy $copies {
        foreach iterm [readers_of $copy] {
            set reader [$iterm getInst]
            if {[string match sg13g2_buf_* [master_of $reader]]} {
                continue
            }
            set gap [distance $reader $inst]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap $copy]
            }
        }
    }
    return [lindex $best 1]
}

# List the free spare gates of each lane, those whose output drives nothing
set free_spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_lane([0-9])_[0-9]+$} [$inst getName] -> lane]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] eq "NULL"} {
            dict lappend free_spares $lane $inst
        }
    }
}

# Take the free spare of a function nearest a cell, off its tie net
set taken {}
proc take_spare {lane master near} {
    set best {}
    foreach spare [dict get $::free_spares $lane] {
        if {[master_of $spare] ne $master} {
            continue
        }
        set gap [distance $spare $near]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $spare]
        }
    }
    if {$best eq {}} {
        error "lane $lane has no free $master"
    }
    lassign $best gap spare
    dict set ::free_spares $lane [lsearch -all -inline -not -exact [dict get $::free_spares $lane] $spare]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    lappend ::taken [list [$spare getName] $master $lane [format %.1f [expr {$gap / double($::dbu)}]]]
    puts [format "Took %s (%s) for lane %d, %.1f um from %s" [$spare getName] $master $lane \
        [expr {$gap / double($::dbu)}] [$near getName]]
    return $spare
}

# Return the tie cell that drives a pin's net, or NULL
proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [master_of $driver]]} {
        return $driver
    }
    return NULL
}

# Track the edits for the incremental global route
global_route -start_incremental

# Drive the guard's tied mask bits 15 from k = 15
# Synthesized alone, the guard reads at_or_above[15] and below[15] from tie
# cells. In each lane three of its gates read d[15] beside such a bit. The
# a22oi ANDs d[15] with the tied-low below[15], so timing in release 1.1
# switched that arc off: both of its A inputs take k = 15, and no arc from d
# opens. The o21ai ORs d[15] with below[15] and the nand2 ANDs it with the
# tied-high at_or_above[15]; there the tie does not block d[15], so only the
# tie pin moves, to k = 15 and to k < 15.
set freed_ties {}
set rail_pin {}
foreach lane {0 1 2 3} {
    set pair [expr {$lane / 2}]
    set guard "lane\\\[$lane\\\].u_engine.u_guard/"
    set error15 [find_net [bit "lane\\\[$lane\\\].u_engine.error" 15]]
    set above14 [find_net [bit "lane_pair\\\[$pair\\\].threshold_mask" 14]]

    # Find the gates on d[15] that read a tie
    set tied_gates {}
    foreach iterm [readers_of $error15] {
        set gate [$iterm getInst]
        set tied {}
        foreach other [$gate getITerms] {
            if {[$other isInputSignal] && [tie_of $other] ne "NULL"} {
                lappend tied $other
            }
        }
        if {$tied eq {}} {
            continue
        }
        if {[llength $tied] != 1} {
            error "[$gate getName] reads [llength $tied] tied pins"
        }
        set tie [tie_of [lindex $tied 0]]
        set kind [master_of $gate]/[[$iterm getMTerm] getName]/[[[lindex $tied 0] getMTerm] getName]/[master_of $tie]
        dict set tied_gates $kind [list $iterm [lindex $tied 0]]
        dict set freed_ties [$tie getName] $tie
    }
    set kinds [lsort [dict keys $tied_gates]]
    if {$kinds ne {sg13g2_a22oi_1/A1/A2/sg13g2_tielo sg13g2_nand2_1/A/B/sg13g2_tiehi sg13g2_o21ai_1/A1/A2/sg13g2_tielo}} {
        error "unexpected gates on d\[15\] of lane $lane: $kinds"
    }
    lassign [dict get $tied_gates sg13g2_a22oi_1/A1/A2/sg13g2_tielo] and_sign and_tie
    lassign [dict get $tied_gates sg13g2_o21ai_1/A1/A2/sg13g2_tielo] or_sign or_tie
    lassign [dict get $tied_gates sg13g2_nand2_1/A/B/sg13g2_tiehi] nand_sign nand_tie

    # Carry k = 15 and k < 15 into the lane on a spare inverter pair
    # Four more pins in each lane would give pair 0's below[14] 13 loads,
    # over the fanout limit of 8, so each lane takes k from at_or_above[14]
    # (k < 15) through an inverter pair of its own.
    set first [take_spare $lane sg13g2_inv_1 [$and_sign getInst]]
    set second [take_spare $lane sg13g2_inv_1 [$and_sign getInst]]
    set off [odb::dbNet_create $block ${guard}guard_off]
    set on [odb::dbNet_create $block ${guard}guard_on]
    rewire [$first findITerm A] [nearest_copy $above14 $first]
    rewire [$first findITerm Y] $off
    rewire [$second findITerm A] $off
    rewire [$second findITerm Y] $on

    rewire $and_sign $off
    rewire $and_tie $off
    rewire $or_tie $off
    rewire $nand_tie $on

    # Gate the rail compare by k
    # The inverter of the term's sign feeds both rail compares: the nand4 of
    # raw 4095 takes it ANDed with k < 15, and the nor4 of raw 0 takes it
    # ORed with k = 15, so that neither rail matches at k = 15. The sign
    # register also starts d, so it takes no new load.
    set sign [find_net ${guard}_055_]
    set readers [lsort [lmap iterm [readers_of $sign] {list [master_of [$iterm getInst]] [[$iterm getMTerm] getName]}]]
    if {$readers ne {{sg13g2_nand4_1 A} {sg13g2_nor4_1 D}}} {
        error "unexpected readers of the sign inverter in lane $lane: $readers"
    }
    foreach iterm [readers_of $sign] {
        dict set rail_pin [master_of [$iterm getInst]] $iterm
    }
    set high_pin [dict get $rail_pin sg13g2_nand4_1]
    set low_pin [dict get $rail_pin sg13g2_nor4_1]

    set and [take_spare $lane sg13g2_and2_1 [$high_pin getInst]]
    set high_net [odb::dbNet_create $block ${guard}rail_high_sign]
    rewire [$and findITerm A] $sign
    rewire [$and findITerm B] $on
    rewire [$and findITerm X] $high_net
    rewire $high_pin $high_net

    set nor [take_spare $lane sg13g2_nor2_1 [$low_pin getInst]]
    set inv [take_spare $lane sg13g2_inv_1 [$low_pin getInst]]
    set low_not [odb::dbNet_create $block ${guard}rail_low_sign_n]
    set low_net [odb::dbNet_create $block ${guard}rail_low_sign]
    rewire [$nor findITerm A] $sign
    rewire [$nor findITerm B] $off
    rewire [$nor findITerm Y] $low_not
    rewire [$inv findITerm A] $low_not
    rewire [$inv findITerm Y] $low_net
    rewire $low_pin $low_net
}

# Check that the freed tie cells have no reader left
# They stay on their nets, which now have no wire, because a cell with no
# connection counts as removed.
foreach tie [dict values $freed_ties] {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [readers_of [$iterm getNet]]] > 0} {
            error "[$tie getName] still drives [[$iterm getNet] getName]"
        }
    }
    puts "Freed [$tie getName]"
}

# List every moved pin and taken spare
set listing [open $meco/changes.txt w]
foreach entry $rewired {
    puts $listing "pin [join $entry { }]"
}
foreach entry $taken {
    puts $listing "spare [join $entry { }]"
}
foreach tie [dict keys $freed_ties] {
    puts $listing "freed $tie"
}
close $listing
puts "Moved [llength $rewired] pins, took [llength $taken] spares, freed [dict size $freed_ties] tie cells"

# Check that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "FAIL added [$inst getName]"
        incr changed
        continue
    }
    if {[dict get $start $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "FAIL changed $name: [dict get $start $name]"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start] || $changed > 0} {
    error "the change added, removed, moved or resized cells"
}

# Unroute each net whose pins changed, and route the changes
lassign [reroute_changed $start_pins $meco] touched markers
set listing [open $meco/touched_nets.txt w]
puts $listing [join [lsort $touched] \n]
close $listing
set antennas [check_antennas -report_file $meco/antenna.rpt]

# Save the level and report it
save_routed $meco [list router_markers $markers antenna_nets $antennas \
    spares_taken [llength $taken] pins_moved [llength $rewired] nets_touched [llength $touched]]
exit
