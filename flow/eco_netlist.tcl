# Scan netlist of the ECO

source flow/settings.tcl
set eco $::env(ECO_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $eco/synth/$design.v
link_design $design
puts "Read $eco/synth/$design.v"

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Read the base layout's chains, one flip-flop a line under each chain's heading
set chains {}
set order [open $::env(ECO_CHAINS)]
foreach text [split [read $order] \n] {
    if {[regexp {^chain (\d+)} $text -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^\s+(\S+)} $text -> name]} {
        dict lappend chains $chain $name
    }
}
close $order

# Read the base layout's scan flip-flops with their masters
set masters {}
set listing [open $::env(ECO_MASTERS)]
foreach text [split [read $listing] \n] {
    if {[llength $text] == 2} {
        dict set masters {*}$text
    }
}
close $listing

# Replace each flip-flop by the scan twin that the base layout holds
# A new flip-flop takes the twin of its own master.
set base_flops 0
set new_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $masters $plain]} {
        set twin [dict get $masters $plain]
        incr base_flops
    } else {
        set twin [dict get $scan_twins $master]
        lappend new_flops $plain
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "Swapped $base_flops flip-flops of the base layout and [llength $new_flops] new ones"
if {$base_flops != [llength [concat {*}[dict values $chains]]]} {
    error "the patched netlist lacks flip-flops of the base chains"
}

# Splice the new flip-flops into a core chain after the shadow gain register
# of lane 0, so that they stay beside the register file
set anchor $::env(ECO_SCAN_ANCHOR)
dict for {chain members} $chains {
    set index [lsearch -exact $members $anchor]
    if {$index >= 0} {
        dict set chains $chain [linsert $members [expr {$index + 1}] {*}[lsort -dictionary $new_flops]]
        puts "Spliced [llength $new_flops] flip-flops into chain $chain after $anchor"
    }
}

# Return the net on a flip-flop's Q, made if Q drives nothing yet
proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

# Stitch each chain from scan_in to scan_out in the base order
dict for {chain members} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$port getNet]
    foreach name $members {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "no flip-flop $name in the patched netlist"
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    # Take scan_out off its tie, and remove the tie cell once it drives nothing
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts [format "Chain %d: %d flip-flops" $chain [llength $members]]
}

# Write the netlist that the layout takes on
write_verilog $eco/netlist/$design.v
puts "Wrote $eco/netlist/$design.v"
