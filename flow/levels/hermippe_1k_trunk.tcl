# Always-on trunk of the one-macro derivative

source flow/settings.tcl

# Read another design's database where one is named, for the self-test
if {[info exists ::env(TRUNK_DESIGN)]} {
    set design $::env(TRUNK_DESIGN)
}
open_stage $::env(TRUNK_STAGE)
set block [ord::get_db_block]
set gate [$block findInst $sleep_gate]
if {$gate eq "NULL"} {
    error "no sleep gate $sleep_gate"
}

# Walk the free tree of clk down to its sinks, through buffers and delay cells
set cells {}
set sinks {}
set nets [list [$block findNet clk]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend cells $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend sinks $inst
        }
    }
}

# Stop unless the trunk ends at the sleep gate, clock gates and flip-flops alone
set gates 0
set flops 0
foreach inst $sinks {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        incr gates
    } elseif {[string match sg13g2_*df* $master]} {
        incr flops
    } else {
        error "the trunk of clk reaches [$inst getName] ($master)"
    }
}
if {[lsearch -exact $sinks $gate] < 0} {
    error "the trunk of clk does not reach the sleep gate $sleep_gate"
}

# Count the trunk's cells by kind
set kinds [dict create]
foreach inst $cells {
    dict incr kinds [string map {sg13g2_ {}} [[$inst getMaster] getName]]
}
set kind_list [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%d %s" $count $kind}] ", "]

# List the gate, the trunk's cells and each lane's SRAMs for the picture
set list [open $::env(TRUNK_LIST) w]
puts $list "sleep [$gate getName]"
foreach inst [concat $cells $sinks] {
    if {$inst ne $gate} {
        puts $list "trunk [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^lane\\\[([0-9])\\\]} [$inst getName] -> lane]} {
        puts $list "lane$lane [$inst getName]"
    }
}
close $list
puts "Trunk of clk: [llength $cells] cells ($kind_list), [expr {$gates - 1}] port gates, $flops flip-flops and the sleep gate,\
    listed in $::env(TRUNK_LIST)"
