# Timing change of the ECO revision at the kit's library, metal only
#
# At the kit's library revision 0.1.4 the ECO revision of release 1.5 misses
# setup in lane 3's template loop. This stage holds that revision's base
# layers as if they were on wafers: it moves reader pins between nets that
# carry the same signal, and adds, removes, moves and resizes no cell, so that
# only wires and vias change. It keeps off every net, pin and spare gate that
# the guard-off change of the metal-only level edits, so that that change runs
# unchanged on this revision. Each edit below names the stage of the failing
# path that it shortens, read from the path's stage delays and slews at 0.1.4.

source flow/settings.tcl
source flow/post_layout.tcl
source flow/reports.tcl
source flow/eco_common.tcl
source flow/path_stages.tcl
set ::clock_tree_built 1
open_stage eco_guard {slow fast}
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

set folder $::env(ECO_DIR)
set block [ord::get_db_block]

# Time the released revision on the sign-off basis, and write its worst
# loop path in lane 3
file mkdir $folder/before
read_signoff_parasitics $folder/before
set slack_before [worst_slack -max]
puts [format "Before the change: worst setup slack %.4f ns" $slack_before]
lassign [write_loop_path 3 $folder/path_before.json] path_start path_end path_outputs

# Record every cell with its master, place and orientation, and the pins of every net
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [all_net_pins]

# List the nets and cells that the guard-off change edits: each lane's
# error[15] and the cells that read it, the guard's sign net and its
# readers, and the threshold mask nets
set kept_nets {}
foreach lane $lanes {
    lappend kept_nets "lane\\\[$lane\\\].u_engine.error\\\[15\\\]" "lane\\\[$lane\\\].u_engine.u_guard/_055_"
}
foreach net [$block getNets] {
    if {[string match {lane_pair\\\[*\\\].threshold_mask*} [$net getName]]} {
        lappend kept_nets [$net getName]
    }
}
set kept_cells {}
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the ECO revision has no net $name"
    }
    foreach iterm [$net getITerms] {
        dict set kept_cells [[$iterm getInst] getName] 1
    }
}
puts "Keeping off [llength $kept_nets] nets and [dict size $kept_cells] cells of the guard-off change"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find a cell's input pin
proc find_pin {inst_name term} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the ECO revision has no cell $inst_name"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "$inst_name has no input pin $term"
    }
    return $iterm
}

# Move a reader up a chain of buffers
# The pin leaves the net it reads for the input net of the buffer that
# drives it, as many buffers up as asked. Every net of the chain carries
# the same signal, so the logic is unchanged.
set edits {}
set bypassed {}
proc bypass_buffers {inst_name term count reason} {
    set iterm [find_pin $inst_name $term]
    if {[dict exists $::kept_cells $inst_name]} {
        error "$inst_name is a cell of the guard-off change"
    }
    set old [$iterm getNet]
    set net $old
    set skipped {}
    for {set i 0} {$i < $count} {incr i} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "[$net getName] at $inst_name/$term is not driven by a buffer"
        }
        lappend skipped [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    foreach touched [list $old $net] {
        if {[lsearch -exact $::kept_nets [$touched getName]] >= 0} {
            error "[$touched getName] is a net of the guard-off change"
        }
    }
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend ::edits [list $inst_name/$term [$old getName] [$net getName] [join $skipped ,] $reason]
    lappend ::bypassed {*}$skipped
    puts "Moved $inst_name/$term from [$old getName] to [$net getName], past $skipped: $reason"
}

# Track the edits for the incremental global route
global_route -start_incremental

# Lane 3's template select reaches the mux gate of the failing path
# through five single-strength repair buffers, 1.14 ns in all at the slow
# corner. Two buffers up, the select's copy already runs past that gate to
# the next buffer, so the gate reads it with little more wire.
bypass_buffers _13377_ A1 2 "the template select's repair buffers, 0.44 ns"

# Lane 3's enable tree ends in a single-strength buffer beside the
# double-strength one that drives the template registers of the failing
# path. The double-strength buffer takes its input from the inverter that
# drives the single one, whose net passes its pin.
bypass_buffers fanout5997 A 1 "a single-strength buffer of the enable tree, 0.25 ns"

# Check that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "FAIL added $name"
        incr changed
        continue
    }
    if {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "FAIL changed $name: [dict get $start $name]"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start] || $changed > 0} {
    error "the change added, removed, moved or resized cells"
}

# Check that no net has two drivers, and that no net of the guard-off change moved
foreach net [$block getNets] {
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
    if {$drivers > 1} {
        error "[$net getName] has $drivers drivers"
    }
}
foreach name $kept_nets {
    if {[dict get $start_pins $name] ne [net_pins [$block findNet $name]]} {
        error "the change moved a pin of $name"
    }
}

# List every moved pin
set listing [open $folder/timing_changes.txt w]
foreach entry $edits {
    puts $listing "pin [join [lrange $entry 0 3] { }] ; [lindex $entry 4]"
}
close $listing
puts "Moved [llength $edits] pins, took no spare gate"

# Unroute each net whose pins changed, and route the changes
lassign [reroute_changed $start_pins $folder] touched markers
set listing [open $folder/touched_nets.txt w]
puts $listing [join [lsort $touched] \n]
close $listing
set antennas [check_antennas -report_file $folder/antenna.rpt]

# Save the revision, report it on the sign-off basis, and write lane 3's
# worst loop path and the path that failed before, through its cells that
# the change kept on it
save_routed $folder [list router_markers $markers antenna_nets $antennas pins_moved [llength $edits] \
    nets_touched [llength $touched]]
write_loop_path 3 $folder/path_after.json
set kept_outputs {}
foreach pin [lrange $path_outputs 1 end] {
    if {[lsearch -exact $bypassed [regsub {/[^/]*$} $pin {}]] < 0} {
        lappend kept_outputs $pin
    }
}
write_loop_path 3 $folder/path_after_same.json [regsub {/[^/]*$} $path_start {}] $path_end $kept_outputs

# Say whether the aim is met: 0.05 ns of setup at the slow corner, and hold at the fast one
set setup [lindex [corner_slack max slow] 0]
set hold [lindex [corner_slack min fast] 0]
puts [format "Setup %.4f ns at the slow corner (before %.4f), hold %.4f ns at the fast corner: aim %s" \
    $setup $slack_before $hold [expr {$setup >= 0.05 && $hold >= 0.0 ? "met" : "missed"}]]
exit
