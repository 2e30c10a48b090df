# Checks on the globally placed design

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set failures 0

# Read the stage and its constraints, keeping what the reader says
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/$stage/$design.odb
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

# Fail on a constraint that matches nothing
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "FAIL constraint: $line"
        incr failures
    }
}

# Fail on an unconstrained endpoint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
    puts "FAIL timing setup:\n$setup_messages"
    incr failures
}

# Fail on a macro outside the die, off the grid, overlapping or turned
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL macro $name lies outside the die"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "FAIL macro $name is off the manufacturing grid"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "FAIL macro $name is turned [$inst getOrient]"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "Checked [llength $macros] macros"

# Fail on a supply pin that no supply net reaches
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$open_supplies < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL $open_supplies supply pins are not on a supply net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "CHECKS FAIL: $failures"
    exit 1
}
puts "CHECKS PASS"
