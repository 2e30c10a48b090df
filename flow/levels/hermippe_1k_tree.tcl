# Always-on trunk of the one-macro derivative

# The tree builder delays the trunk of clk to the insertion delay of the
# gated tree by a balanced tree of its own, whose buffers and long wires
# switch at every edge. The trunk is built again here as a short delay line
# at the root, branched for the port gates and the free flip-flops, with
# stars over the die at the ends of both branches: the port gates hang on
# their stars, and each cluster of free flip-flops on a buffer of its own. Every sink keeps about the
# arrival that the tree builder gave it.
set trunk_candidates {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set trunk_cluster_candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set trunk_line_cell sg13g2_dlygate4sd3_1
set trunk_star_cell sg13g2_buf_8
set trunk_cluster_reach 150.0
set trunk_cluster_loads 6
set trunk_tolerance 0.03

# Time the trunk on the global route's wire values, which follow sign-off's
# extraction of long wires, and return to the placement estimate after it
# The star's wires run across the die, where the placement estimate read
# the far port gates 0.2 ns early against the routed layout.
if {[info exists global_route_wire_values]} {
    read_wire_values $global_route_wire_values
    estimate_parasitics -placement
}

# Find the root buffer at the clock port and the trunk below it
set port_net [$block findNet clk]
set root_buffer {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq {} || ![string match sg13g2_buf_* [[$root_buffer getMaster] getName]]} {
    error "no root buffer on clk"
}
set root_net [[$root_buffer findITerm X] getNet]
set sleep_cell [$block findInst $sleep_gate]
set old_buffers {}
set gates {}
set flops {}
set nets [list $root_net]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $sleep_cell} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match sg13g2_buf_* $master]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            lappend gates [list $iterm [get_property [get_pins $pin] arrival_max_rise]]
        } elseif {[string match sg13g2_*df* $master]} {
            lappend flops [list $iterm [get_property [get_pins $pin] arrival_max_rise]]
        } else {
            error "the trunk of clk reaches $pin ($master)"
        }
    }
}
set old_count [llength $old_buffers]
puts "Trunk from the tree builder: $old_count buffers, [llength $gates] port gates, [llength $flops] flip-flops"

# Group the free flip-flops into clusters of near neighbours
proc sink_place {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set clusters {}
set left [lsort -real -index 1 $flops]
while {[llength $left] > 0} {
    set left [lassign $left seed]
    lassign [sink_place [lindex $seed 0]] seed_x seed_y
    set members [list $seed]
    set rest {}
    foreach entry $left {
        lassign [sink_place [lindex $entry 0]] x y
        if {[llength $members] < $trunk_cluster_loads
                && abs($x - $seed_x) + abs($y - $seed_y) <= $trunk_cluster_reach} {
            lappend members $entry
        } else {
            lappend rest $entry
        }
    }
    set left $rest
    lappend clusters $members
}

# Take the old trunk out, keeping the root buffer and the sleep gate
foreach entry [concat $gates $flops] {
    [lindex $entry 0] disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# Make a clock cell at a place, between two nets
set trunk_cells {}
proc trunk_cell {name master place input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lassign $place x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend ::trunk_cells $inst
    return $inst
}
proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Hang each cluster on a buffer of its own beside its flip-flops
# A delay cell would drive the flip-flops with edges over sign-off's 150 ps.
lassign [$root_buffer getLocation] root_x root_y
set root_place [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set cluster_cells {}
set index 0
foreach members $clusters {
    set xs {}
    set ys {}
    foreach entry $members {
        lassign [sink_place [lindex $entry 0]] x y
        lappend xs $x
        lappend ys $y
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set net [clock_net always_on_cluster_$index]
    set cell [trunk_cell always_on_cluster_cell_$index sg13g2_buf_2 $centre $root_net $net]
    [$cell findITerm A] disconnect
    foreach entry $members {
        [lindex $entry 0] connect $net
    }
    lappend cluster_cells [list $cell $members]
    incr index
}

# Lay the stars' drivers at the root, each for seven loads from west to east
# The library's fanout limit of 8 binds the trunk, and one load is kept free.
proc lay_stars {name loads} {
    set loads [lsort -real -index 1 $loads]
    set count [expr {([llength $loads] + 6) / 7}]
    set drivers {}
    for {set star 0} {$star < $count} {incr star} {
        set net [clock_net ${name}_$star]
        lappend drivers [trunk_cell ${name}_driver_$star $::trunk_star_cell $::root_place $::root_net $net]
        set first [expr {$star * [llength $loads] / $count}]
        set last [expr {($star + 1) * [llength $loads] / $count - 1}]
        foreach load [lrange $loads $first $last] {
            [lindex $load 0] connect $net
        }
    }
    return $drivers
}
set gate_loads [lmap entry $gates {list [lindex $entry 0] [lindex [sink_place [lindex $entry 0]] 0]}]
set cluster_loads [lmap pair $cluster_cells {
    set cell [lindex $pair 0]
    list [$cell findITerm A] [expr {[lindex [$cell getLocation] 0] / double($dbu)}]}]
set gate_stars [lay_stars always_on_gate_star $gate_loads]
set flop_stars [lay_stars always_on_flop_star $cluster_loads]
global_connect
estimate_parasitics -placement

# Return the mean lateness of some sinks against the arrivals that they had
proc lateness {entries} {
    set total 0.0
    foreach entry $entries {
        lassign $entry iterm target
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise] - $target}]
    }
    return [expr {$total / [llength $entries]}]
}

# Move some drivers onto a net
proc feed {drivers net} {
    foreach driver $drivers {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
    }
}

# Lengthen the delay line from a net until some sinks arrive as before, and return its end
# Each step puts the cell that brings the sinks nearest their arrivals
# between the line's end and the drivers, and the line stops when no cell
# brings them nearer.
set line_cells {}
proc grow_line {from drivers entries} {
    set tail $from
    set late [lateness $entries]
    while {$late < -$::trunk_tolerance} {
        set name always_on_line_[llength $::line_cells]
        set net [clock_net ${name}_net]
        set cell [trunk_cell $name $::trunk_line_cell $::root_place $tail $net]
        feed $drivers $net
        set best {}
        foreach master $::trunk_candidates {
            $cell swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set after [lateness $entries]
            if {$best eq {} || abs($after) < abs([lindex $best 1])} {
                set best [list $master $after]
            }
        }
        if {abs([lindex $best 1]) >= abs($late)} {
            feed $drivers $tail
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            set ::trunk_cells [lrange $::trunk_cells 0 end-1]
            estimate_parasitics -placement
            break
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set late [lindex $best 1]
        set tail $net
        lappend ::line_cells $cell
    }
    return $tail
}
proc line_text {} {
    return [join [lmap cell $::line_cells {string map {sg13g2_ {}} [[$cell getMaster] getName]}] ", "]
}

# Give a cell the master that brings some sinks nearest their arrivals
proc tune {cell entries candidates} {
    set best {}
    foreach master $candidates {
        $cell swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set late [lateness $entries]
        if {$best eq {} || abs($late) < abs([lindex $best 1])} {
            set best [list $master $late]
        }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    return $best
}

# Grow the line for the port gates, then branch it at that tap for the
# clusters' stars and again for the gates' stars
# Moving the clusters' stars off the tap speeds the gates up, which the
# gates' own branch makes good, and the clusters' branch ends in a cell
# chosen again once the tap's load is settled.
set tap [grow_line $root_net [concat $gate_stars $flop_stars] $gates]
set shared [llength $line_cells]
grow_line $tap $flop_stars $flops
set flop_branch [lrange $line_cells $shared end]
grow_line $tap $gate_stars $gates
if {[llength $flop_branch] > 0} {
    tune [lindex $flop_branch end] $flops $trunk_candidates
}
puts [format "Delay line of %d cells (%s), the first %d shared, port gates %+.3f ns and flip-flops %+.3f ns from their arrivals" \
    [llength $line_cells] [line_text] $shared [lateness $gates] [lateness $flops]]

# Size each cluster's buffer to its flip-flops' arrival
foreach pair $cluster_cells {
    lassign $pair cell members
    puts [format "%s: %d flip-flops, %s, %+.3f ns from their arrivals" [$cell getName] [llength $members] \
        {*}[tune $cell $members $trunk_cluster_candidates]]
}

# Keep the trunk as built through the repairs
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
puts [format "Trunk of clk rebuilt: %d cells for %d buffers, port gates %+.3f ns, flip-flops %+.3f ns from their arrivals" \
    [llength $trunk_cells] $old_count [lateness $gates] [lateness $flops]]

# Return to the tree's wire estimate
if {[info exists global_route_wire_values]} {
    source $platform/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    estimate_parasitics -placement
}
