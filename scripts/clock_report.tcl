# Clock arrival report

source flow/settings.tcl
if {[info exists ::env(POST_LAYOUT_SETTINGS)] && $::env(POST_LAYOUT_SETTINGS) ne ""} {
    source $::env(POST_LAYOUT_SETTINGS)
}
set database $::env(CLOCK_DATABASE)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set sram_skew_limit [expr {[info exists ::env(CLOCK_SRAM_SKEW_LIMIT)] ? $::env(CLOCK_SRAM_SKEW_LIMIT) : ""}]
set lead_limit [expr {[info exists ::env(CLOCK_MACRO_LEAD)] ? $::env(CLOCK_MACRO_LEAD) : ""}]

set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}

# Read the design at one corner, with extracted wires where a SPEF is given
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set wires "wires from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}
puts "Read $database at the $corner corner with propagated clocks and $wires"

# Record a verdict
set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc is_macro {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Return the late rising arrival at a pin, or an empty string where no clock reaches it
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Return count, minimum, mean and maximum of a list of arrivals
proc spread {values} {
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Split the clock pins of clk into registers and SRAMs
set register_arrivals {}
set unreached {}
set macro_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[is_macro $pin]} {
        lappend macro_clock_pins $pin
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        lappend unreached [get_full_name $pin]
    } else {
        lappend register_arrivals $value
    }
}

# Report the registers
puts "\nSection registers on clk"
lassign [spread $register_arrivals] count low mean high
puts [format "  %d clock pins, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $count $low $high $mean [expr {$high - $low}]]
verdict [expr {$count > 0}] registers "$count register clock pins on clk"
verdict [expr {[llength $unreached] == 0}] registers "[llength $unreached] register clock pins without an arrival [lrange $unreached 0 2]"
verdict [expr {$high - $low <= $skew_limit}] registers [format "skew %.3f ns against %.3f ns" [expr {$high - $low}] $skew_limit]

# Report the registers on link_clk
set link_arrivals {}
foreach pin [all_registers -clock link_clk -clock_pins] {
    set value [arrival $pin]
    if {$value ne ""} {
        lappend link_arrivals $value
    }
}
puts "\nSection registers on link_clk"
lassign [spread $link_arrivals] count low mean high
puts [format "  %d clock pins, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $count $low $high $mean [expr {$high - $low}]]
verdict [expr {$count > 0 && $count == [llength [all_registers -clock link_clk -clock_pins]]}] link_registers \
    "$count register clock pins on link_clk reached"

# Report the SRAM clock pins
puts "\nSection SRAM clock pins"
set macros [lsort -unique [lmap pin $macro_clock_pins {get_full_name [$pin instance]}]]
set macro_arrivals {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} {
        puts [format "  %-50s no arrival" [get_full_name $pin]]
        continue
    }
    set clock_arrival([get_full_name $pin]) $value
    lappend macro_arrivals $value
    puts [format "  %-50s %.3f ns" [get_full_name $pin] $value]
}
lassign [spread $macro_arrivals] count low mean high
puts [format "  %d SRAM clock pins, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $count $low $high $mean [expr {$high - $low}]]
verdict [expr {$count > 0 && $count == [llength $macro_clock_pins]}] sram_clocks \
    "$count of [llength $macro_clock_pins] clock pins on [llength $macros] SRAMs reached by clk"
if {$sram_skew_limit ne ""} {
    verdict [expr {$high - $low <= $sram_skew_limit}] sram_clocks [format "skew %.3f ns against %.3f ns" [expr {$high - $low}] $sram_skew_limit]
}

# Compare each SRAM port's clock with the registers that launch into its
# inputs and capture its outputs
puts "\nSection SRAM interface registers (lead = mean register arrival - SRAM clock arrival)"
puts [format "  %-50s %8s %6s %8s %8s %8s %8s" port clock flops min mean max lead]
set ports 0
foreach macro $macros {
    foreach clock_pin [get_pins $macro/*CLK] {
        set clock_name [get_full_name $clock_pin]
        if {![info exists clock_arrival($clock_name)]} {
            continue
        }
        set side [string index [get_property $clock_pin lib_pin_name] 0]
        set interface {}
        foreach pin [get_pins $macro/${side}_*] {
            if {[get_property $pin lib_pin_name] in [list ${side}_CLK ${side}_BIST_CLK]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set found [get_fanin -to $pin -flat -startpoints_only]
            } else {
                set found {}
                foreach end [get_fanout -from $pin -flat -endpoints_only] {
                    lappend found {*}[get_pins -of_objects [$end instance] -filter "is_clock"]
                }
            }
            foreach register $found {
                if {[get_property $register is_clock] && ![is_macro $register]} {
                    dict set interface [get_full_name $register] [arrival $register]
                }
            }
        }
        set values [lsearch -all -inline -not [dict values $interface] {}]
        lassign [spread $values] count low mean high
        incr ports
        set lead [expr {$mean - $clock_arrival($clock_name)}]
        puts [format "  %-50s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $clock_arrival($clock_name) $count $low $mean $high $lead]
        verdict [expr {$count > 0}] interface "$count interface registers at $clock_name"
        if {$lead_limit ne ""} {
            verdict [expr {$lead >= $lead_limit}] interface [format "%s leads its registers by %.3f ns, against %.3f ns" $clock_name $lead $lead_limit]
        }
    }
}
verdict [expr {$ports > 0 && $ports == [llength $macro_arrivals]}] interface "$ports SRAM ports compared with their registers"

puts ""
report_clock_skew -clock clk

if {$failures > 0} {
    puts "CLOCK REPORT FAILED: $failures problems"
    exit 1
}
puts "CLOCK REPORT PASSED"
