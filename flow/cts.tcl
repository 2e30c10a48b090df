# Clock tree

source flow/settings.tcl
source flow/reports.tcl
open_stage detail_place {slow fast}

# Estimate wires as the extraction rules will find them
source $platform/setRC.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stand a level's sleep gate beside the clock port, and name the clock it gates
# The tree of the gated clock then starts at the root, and the free tree of
# clk reaches only the gate and the registers that stay awake.
if {[info exists sleep_gate]} {
    set gate [$block findInst $sleep_gate]
    if {$gate eq "NULL"} {
        error "no sleep gate $sleep_gate"
    }
    set box [[$block findBTerm clk] getBBox]
    set row_y [[lindex [$block getRows] 0] getOrigin]
    $gate setLocation [$box xMin] [lindex $row_y 1]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] rename $sleep_clock
    puts "Sleep gate $sleep_gate beside the clock port, gating $sleep_clock"
}

# Hang the SRAM branches on clk, or on the clock that a level names
if {![info exists macro_clock_root]} {
    set macro_clock_root clk
}

# Find each SRAM's interface registers while its clock pins are still on clk
# These are the registers that launch into its inputs or capture its outputs.
set clock_net [$block findNet $macro_clock_root]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set registers [concat \
        [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]
    set clock_pins {}
    foreach register $registers {
        if {[get_full_name $register] ne {} && ![get_property $register is_macro]
            && [string match sg13g2_*df* [get_property [get_lib_cells -of_objects $register] name]]} {
            lappend clock_pins {*}[get_pins -of_objects $register -filter "is_clock"]
        }
    }

    # Find the clock gate in front of the SRAM's clock pins
    set pins {}
    set gate {}
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                && ![string match *BIST* [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set gate [$driver getInst]
                }
            }
        }
    }
    if {$gate eq {} || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]
            || [[$gate findITerm CLK] getNet] ne $clock_net} {
        error "[$inst getName]: no clock gate on $macro_clock_root drives its clock pins"
    }
    dict set macros $inst registers $clock_pins
    dict set macros $inst pins $pins
    dict set macros $inst gate $gate
    puts "[$inst getName]: [llength $clock_pins] interface registers, clock pins\
        [lmap iterm $pins {[$iterm getMTerm] getName}] behind [$gate getName]"
}

# Place each register bank's clock gate at the centre of its sinks, so that
# the tree below it is the bank's own branch and stops with it. Gates that
# drive gates follow once those have moved.
proc bank_centre {gate} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set sram_gates [lmap fields [dict values $macros] {dict get $fields gate}]
set bank_gates {}
set coarse_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || $inst in $sram_gates
            || ([info exists sleep_gate] && [$inst getName] eq $sleep_gate)} {
        continue
    }
    set drives_gates 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gates 1
        }
    }
    if {$drives_gates} {
        lappend coarse_gates $inst
    } else {
        lappend bank_gates $inst
    }
}
foreach gate [concat $bank_gates $coarse_gates] {
    $gate setLocation {*}[bank_centre $gate]
}
keep_eco_room
detailed_placement
if {[info exists sleep_gate]} {
    [$block findInst $sleep_gate] setPlacementStatus FIRM
}
puts "Placed [llength $bank_gates] bank gates and [llength $coarse_gates] coarse gates at their sinks' centres"

# Take the SRAM clock gates off clk, so that the tree is built for the registers alone
dict for {inst fields} $macros {
    [[dict get $fields gate] findITerm CLK] disconnect
}

# Build the trees for clk and link_clk
# Liberty's fanout limit of 8 binds the tree too. Leaves of six sinks at most
# leave room for the ECO's new flops beside the register file, and elsewhere.
set cluster_size 6

# Keep one load free on every net of the tree, so that the root's net can
# take the SRAM branches' trunk below
set_max_fanout 7 [current_design]

# Drive the tree from an sg13g2_buf_4, as in release 1.0, so that the clock
# port's load in the timing model stays as released (6.5 fF)
set tree_options {}
if {[info exists cts_buffer_distance]} {
    lappend tree_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -sink_clustering_size $cluster_size -apply_ndr none -root_buf sg13g2_buf_4 {*}$tree_options
set_max_fanout 8 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the late arrival at a pin at the slow corner
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# List the tree nets above a register, root first, that no clock gate lies under
# Nets met below a gate are dropped again at the gate, since an SRAM fed from
# them would stop with the register's bank.
# Each entry is the net and the arrival at its driver's output.
proc tree_above {clock_pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    set gated 1
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name "[$inst getName]/[[$driver getMTerm] getName]"
        if {!$gated} {
            set chain [linsert $chain 0 [list $net [arrival $name]]]
        }
        if {[$net getName] eq $::macro_clock_root} {
            break
        }
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set chain {}
            set gated 0
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set gated 0
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return $chain
}

# Hang each SRAM on a branch about 1 ns earlier than its interface registers
# The early clock meets the SRAM inputs' hold and adds the same to the read
# path. Each SRAM's clock gate is fed from the tree net whose arrival plus
# the branch's delay is nearest that target. The gate and the buffer behind
# it stand beside that net's driver, so that the long wire to the SRAM loads
# no register's branch and stops with the gate. The earliest net of the tree
# with room for a load sets the lead that a macro can get, and hold repair
# pads what is left.
set macro_lead 1.0
set macro_buffer sg13g2_buf_16
set buffer_delay 0.85
set buffer_master [[ord::get_db] findMaster $macro_buffer]
proc fanout {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
proc feed_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}
proc pick_net {chain target} {
    set best {}
    foreach entry $chain {
        lassign $entry net time
        if {[fanout $net] >= 8} {
            continue
        }
        if {$best eq {} || abs($time - $target) < abs([lindex $best 1] - $target)} {
            set best $entry
        }
    }
    return $best
}

# List the nets of the free tree below the SRAMs' root whose drivers lie
# within a reach of a place, each with the arrival at its driver's output
proc free_nets_near {x y reach} {
    set found {}
    set nets [list [[ord::get_db_block] findNet $::macro_clock_root]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
                    && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                lappend nets [$output getNet]
                lassign [$inst getLocation] driver_x driver_y
                if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
                    lappend found [list [$output getNet] \
                        [arrival "[$inst getName]/[[$output getMTerm] getName]"]]
                }
            }
        }
    }
    return $found
}

# Reach of the free tree's nets that may feed a macro's branch
# The chain above the nearest interface register can be full up to its
# early nets, and the gate, the buffer and the long wire take about 0.9 ns.
set feed_reach [expr {1200 * $dbu}]

# Start a trunk for the macros' branches beside the tree's root buffer
# The tree reaches the far macros late, so the trunk gives each branch an
# early net with room, which the pick takes where nothing nearer serves. It
# hangs on the root buffer's output, so the clock port's load is unchanged.
set root_buffer {}
foreach iterm [[$block findNet $macro_clock_root] getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set root_net [[$root_buffer findITerm X] getNet]
if {[fanout $root_net] >= 8} {
    error "the root net [$root_net getName] has no room for the SRAM trunk"
}
set trunk_buffer [odb::dbInst_create $block $buffer_master macro_clock_trunk_buffer]
$trunk_buffer setLocation {*}[$root_buffer getLocation]
$trunk_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block macro_clock_trunk]
$trunk setSigType CLOCK
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm X] connect $trunk
estimate_parasitics -placement
set trunk_entry [list $trunk [arrival macro_clock_trunk_buffer/X]]

set count 0
dict for {inst fields} $macros {
    set registers [dict get $fields registers]
    set times [lmap pin $registers {arrival [get_full_name $pin]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$mean - $macro_lead}]

    # Take the tree above the interface register nearest the clock pins
    lassign [[lindex [dict get $fields pins] 0] getAvgXY] found pin_x pin_y
    set nearest {}
    foreach pin $registers {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $pin]
        }
    }
    set chain [concat [tree_above [lindex $nearest 1]] [free_nets_near $pin_x $pin_y $feed_reach] [list $trunk_entry]]
    lassign [pick_net $chain [expr {$target - $buffer_delay}]] feed feed_time

    # Place the gate and a buffer behind it beside the feed's driver
    set gate [dict get $fields gate]
    set gated [[$gate findITerm GCLK] getNet]
    $gate setLocation {*}[[feed_driver $feed] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    set name macro_clock_buffer_$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation {*}[[feed_driver $feed] getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block macro_clock_$count]
    $branch setSigType CLOCK
    foreach iterm [dict get $fields pins] {
        $iterm disconnect
    }
    [$buffer findITerm A] connect $gated

    # Drive the SRAM's clock pins from a second buffer beside them
    # With one buffer at the feed, the long wire left 0.66 ns of slew at a
    # far macro's clock pin, over its limit of 0.60 ns at the slow corner.
    set repeater [odb::dbInst_create $block $buffer_master macro_clock_repeater_$count]
    $repeater setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $repeater setPlacementStatus PLACED
    set wire [odb::dbNet_create $block macro_clock_wire_$count]
    $wire setSigType CLOCK
    [$buffer findITerm X] connect $wire
    [$repeater findITerm A] connect $wire
    [$repeater findITerm X] connect $branch
    foreach iterm [dict get $fields pins] {
        $iterm connect $branch
    }
    dict set macros $inst buffer $buffer
    dict set macros $inst gate $gate
    dict set macros $inst chain $chain
    dict set macros $inst target $target
    dict set macros $inst mean $mean
    incr count
}
global_connect

# Move each feed once, now that the buffers' delays are known
estimate_parasitics -placement
dict for {inst fields} $macros {
    set buffer [dict get $fields buffer]
    set gate [dict get $fields gate]
    set pin "[$inst getName]/[[[lindex [dict get $fields pins] 0] getMTerm] getName]"
    set feed [[$gate findITerm CLK] getNet]
    set feed_time [arrival "[$gate getName]/CLK"]
    set delay [expr {[arrival $pin] - $feed_time}]
    set better [lindex [pick_net [dict get $fields chain] [expr {[dict get $fields target] - $delay}]] 0]
    if {$better ne {} && $better ne $feed} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $better
        $gate setLocation {*}[[feed_driver $better] getLocation]
        $buffer setLocation {*}[[feed_driver $better] getLocation]
    }
}
if {[fanout $trunk] == 0} {
    odb::dbInst_destroy $trunk_buffer
    odb::dbNet_destroy $trunk
    puts "No macro took the trunk"
}
estimate_parasitics -placement
dict for {inst fields} $macros {
    set pin "[$inst getName]/[[[lindex [dict get $fields pins] 0] getMTerm] getName]"
    puts [format "%s: clock %.3f ns, interface registers %.3f ns on average, lead %.3f ns" \
        [$inst getName] [arrival $pin] [dict get $fields mean] [expr {[dict get $fields mean] - [arrival $pin]}]]
}

# Build the always-on trunk again by a level's own plan
if {[info exists trunk_plan]} {
    source $trunk_plan
}

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put a buffer between each port and the logic behind it
# Earlier repairs took some port buffers out or put logic beside them. The
# clock ports are left to their trees' root buffers, and antenna diodes and
# delay cells count as buffers.
proc is_buffer {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]
        || [string match sg13g2_antenna* [$master getName]]}]
}
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk link_clk} || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? ![is_buffer $iterm] : ![$iterm isOutputSignal] || ![is_buffer $iterm]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name port_buffer_[llength $port_buffers]
    set buffer [odb::dbInst_create $block $port_master $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    # Move the logic to a new inner net and keep the port on its own net
    # A reader that joins a port to the net of its name would otherwise see
    # the buffer's input open and two drivers on the port's net.
    set inner_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    }
    lappend port_buffers $name
}
global_connect
if {[llength $port_buffers] > 0} {
    set_dont_touch [get_cells $port_buffers]
}
puts "Buffered [llength $port_buffers] ports"

# Buffer every net over the limits, with margins
# The resets and scan_en got their trees with the placement, and the stage
# reports the largest fanout left.
repair_design -cap_margin $cap_margin -slew_margin 15
estimate_parasitics -placement

# Repair setup, then hold with a margin, at both corners
enable_budget add
repair_timing -setup
enable_budget remove
add_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
keep_eco_room
detailed_placement
optimize_mirroring
check_placement -verbose

# Find the largest leaf beside the register file, where the ECO's flops will join
set config_leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [fanout $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match u_config* [[$iterm getInst] getName]]
            && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            set config_leaf [expr {max($config_leaf, $loads)}]
        }
    }
}

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -digits 3
report_stage cts {slow fast} [list config_leaf_sinks $config_leaf]

save_stage cts
exit
