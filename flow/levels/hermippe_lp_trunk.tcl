# Always-on trunk of the low-power level

source flow/settings.tcl
open_stage $::env(TRUNK_STAGE)
set block [ord::get_db_block]
set gate [$block findInst $sleep_gate]
if {$gate eq "NULL"} {
    error "no sleep gate $sleep_gate"
}

# Walk the free tree of clk down to its sinks
set buffers {}
set sinks {}
set nets [list [$block findNet clk]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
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

# List the gate and the trunk's cells for the picture
set list [open $::env(TRUNK_LIST) w]
puts $list "sleep [$gate getName]"
foreach inst [concat $buffers $sinks] {
    if {$inst ne $gate} {
        puts $list "trunk [$inst getName]"
    }
}
close $list
puts "Trunk of clk: [llength $buffers] buffers, [expr {$gates - 1}] port gates, $flops flip-flops and the sleep gate,\
    listed in $::env(TRUNK_LIST)"
