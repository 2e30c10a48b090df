# Template loop clocks

source flow/settings.tcl
set release $::env(LOOP_RELEASE)
set folder $::env(LOOP_DIR)
file mkdir $folder

# Read the layout at the slow corner
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(LOOP_DEF)]} {
    set layout $::env(LOOP_DEF)
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    set layout $::env(LOOP_DATABASE)
    read_db $layout
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Read $layout"

# Extract the wires and time with them
# The extraction is written and read back as SPEF, as the routed stage does,
# so that timing sees it whichever layout tool runs the script.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$release.spef
read_spef $folder/$release.spef
file delete $folder/$release.spef
puts "Extracted the wires of $layout"

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc one_pin {name} {
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
        error "[llength $pins] pins named $name"
    }
    return $pins
}

proc clock_pin {register} {
    return [one_pin "$register/CLK"]
}

# Return the register bank of a flip-flop, its name without bit indices
proc bank_name {register} {
    regsub {\$_[A-Z0-9_]+_$} $register {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

# Return the clock path from the port to a register's clock pin, as the
# output pins of the cells on it with the edge that reaches the register
# Each cell is entered on its CLK pin if it has one, else on its only input.
proc clock_path {register} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        error "no instance $register in the layout"
    }
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            error "no driver of clock net [$net getName] on the path to $register"
        }
        set cell [$driver getInst]
        set inputs [lmap iterm [$cell getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        set entry [$cell findITerm CLK]
        if {$entry eq "NULL"} {
            if {[llength $inputs] != 1} {
                error "clock cell [$cell getName] has [llength $inputs] inputs"
            }
            set entry [lindex $inputs 0]
        }
        set path [linsert $path 0 [list [$cell getName] [[$driver getMTerm] getName] [[$cell getMaster] getName]]]
        set net [$entry getNet]
    }

    # Mark the edge at each output, counting the inverters below it
    set edge rise
    set marked {}
    foreach stage [lreverse $path] {
        lappend marked [linsert $stage end $edge]
        if {[string match sg13g2_inv_* [lindex $stage 2]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
    }
    return [lreverse $marked]
}

# Return a register's late and early clock arrival
proc arrivals {register} {
    set pin [clock_pin $register]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Write the clock path of a register with each stage's delay, late or early
proc write_clock_path {report register kind common} {
    set side [expr {$kind eq "late" ? "max" : "min"}]
    set previous 0.0
    set stages [clock_path $register]
    lappend stages [list $register CLK [[[$::block findInst $register] getMaster] getName] rise]
    foreach stage $stages {
        lassign $stage cell pin master edge
        set arrival [get_property [one_pin "$cell/$pin"] arrival_${side}_$edge]
        set mark [expr {[lsearch -exact $common $cell] >= 0 ? "common" : ""}]
        puts $report [format "  %-58s %-20s %8.3f %8.3f  %s" [string map {\\ {}} "$cell/$pin"] $master \
            [expr {$arrival - $previous}] $arrival $mark]
        set previous $arrival
    }
}

set report [open $folder/$release.rpt w]
puts $report "Template loop clocks of $release"
puts $report "Layout $layout, slow corner, propagated clocks, extracted wires, clk period [format %.3f $period] ns"
puts $report "Launch arrivals are late and capture arrivals early, as the setup check takes them."
set summary {}

foreach lane {0 1 2 3} {
    set templates [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/D"]
    if {[llength $templates] == 0} {
        error "no template registers in lane $lane"
    }

    # Find the worst loop path
    set path [lindex [find_timing_paths -path_delay max -to $templates -sort_by_slack] 0]
    if {$path eq {}} {
        error "no loop path in lane $lane"
    }
    set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set points [get_property $path points]
    set end [lindex $points end]
    set slack [get_property $path slack]
    set data_arrival [get_property $end arrival]
    set required [get_property $end required]
    lassign [arrivals $launch] launch_late launch_early
    lassign [arrivals $capture] capture_late capture_early
    set crpr [expr {[$path check_crpr] * 1e9}]
    set setup [expr {[$path margin] * 1e9}]
    set uncertainty [expr {$period + $capture_early + $crpr - $setup - $required}]
    set data_delay [expr {$data_arrival - $launch_late}]
    set skew [expr {$capture_early - $launch_late + $crpr}]

    puts $report "\nLane $lane"
    puts $report "\nWorst loop path"
    puts $report "  launch register              $launch"
    puts $report "  capture register             $capture"
    puts $report [format "  slack                        %8.3f ns" $slack]
    puts $report [format "  data arrival                 %8.3f ns" $data_arrival]
    puts $report [format "  data required                %8.3f ns" $required]
    puts $report [format "  launch clock arrival, late   %8.3f ns (early %.3f)" $launch_late $launch_early]
    puts $report [format "  capture clock arrival, early %8.3f ns (late %.3f)" $capture_early $capture_late]
    puts $report [format "  clock reconvergence          %8.3f ns" $crpr]
    puts $report [format "  skew, capture - launch + reconvergence %8.3f ns" $skew]
    puts $report [format "  data path from launch clock  %8.3f ns" $data_delay]
    puts $report [format "  setup time                   %8.3f ns" $setup]
    puts $report [format "  uncertainty                  %8.3f ns" $uncertainty]

    # Split the data path into the launch register, logic, buffers and wires
    set kinds [dict create logic {0 0.0} buffers {0 0.0} wires {0 0.0}]
    set last [get_property [lindex $points 0] arrival]
    set clock_to_q [expr {$last - $launch_late}]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[get_property $pin direction] eq "input"} {
            set kind wires
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set kind buffers
        } else {
            set kind logic
        }
        lassign [dict get $kinds $kind] count delay
        dict set kinds $kind [list [expr {$count + ($kind eq "wires" ? 0 : 1)}] [expr {$delay + $arrival - $last}]]
        set last $arrival
    }
    lassign [dict get $kinds logic] logic_cells logic_delay
    lassign [dict get $kinds buffers] buffer_cells buffer_delay
    set wire_delay [lindex [dict get $kinds wires] 1]
    puts $report "\nData path from the launch clock pin"
    puts $report [format "  launch register, clock to Q   %8.3f ns" $clock_to_q]
    puts $report [format "  logic cells                   %8.3f ns in %d cells" $logic_delay $logic_cells]
    puts $report [format "  buffers and inverters         %8.3f ns in %d cells" $buffer_delay $buffer_cells]
    puts $report [format "  wires                         %8.3f ns" $wire_delay]

    # Group the loop's start registers by bank
    set banks [dict create]
    foreach pin [get_fanin -to $templates -startpoints_only -flat] {
        set cells [get_cells -of_objects $pin]
        if {[llength $cells] == 0} {
            error "loop of lane $lane starts at port [get_full_name $pin]"
        }
        set register [get_full_name $cells]
        dict set banks [bank_name $register] $register 1
    }

    # Report the clock arrivals and worst slack of each bank
    puts $report "\nStart banks of the loop, with clock arrivals in ns"
    puts $report [format "  %-44s %5s %8s %8s %8s %8s %8s" bank flops "late min" "late max" "early min" \
        "early max" slack]
    set launch_bank {}
    foreach bank [lsort [dict keys $banks]] {
        set late {}
        set early {}
        set pins {}
        foreach register [dict keys [dict get $banks $bank]] {
            lassign [arrivals $register] high low
            lappend late $high
            lappend early $low
            lappend pins [clock_pin $register]
        }
        set worst [lindex [find_timing_paths -path_delay max -from $pins -to $templates -sort_by_slack] 0]
        set bank_slack [expr {$worst eq {} ? "NA" : [format %.3f [get_property $worst slack]]}]
        puts $report [format "  %-44s %5d %8.3f %8.3f %8.3f %8.3f %8s" $bank [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $bank_slack]
        if {[string match "*.u_ingest.p2_*" $bank]} {
            lappend launch_bank {*}$late
        }
    }
    if {[llength $launch_bank] == 0} {
        error "no P2 register starts the loop of lane $lane"
    }

    # Report the capture bank, every running template of the lane
    set late {}
    set early {}
    foreach pin [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/CLK"] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set p2_low [tcl::mathfunc::min {*}$launch_bank]
    set p2_high [tcl::mathfunc::max {*}$launch_bank]
    set template_low [tcl::mathfunc::min {*}$early]
    set template_high [tcl::mathfunc::max {*}$early]
    puts $report [format "\n  P2 launch bank, late:          %d flops, %.3f to %.3f ns" [llength $launch_bank] \
        $p2_low $p2_high]
    puts $report [format "  template capture bank, early:  %d flops, %.3f to %.3f ns (late %.3f to %.3f)" \
        [llength $early] $template_low $template_high [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]

    # Report both clock paths of the worst path, marking the common part
    set launch_cells [lmap stage [clock_path $launch] {lindex $stage 0}]
    set capture_cells [lmap stage [clock_path $capture] {lindex $stage 0}]
    set common {}
    foreach cell $launch_cells other $capture_cells {
        if {$cell ne $other} {
            break
        }
        lappend common $cell
    }
    set branch [expr {[llength $common] > 0 ? [string map {\\ {}} [lindex $common end]] : "clk"}]
    puts $report "\nClock paths of the worst path, parting after $branch"
    puts $report [format "  %-58s %-20s %8s %8s" pin cell delay arrival]
    puts $report "  launch, late"
    write_clock_path $report $launch late $common
    puts $report "  capture, early"
    write_clock_path $report $capture early $common

    # Report the worst path in full
    puts $report "\nWorst loop path in full"
    with_output_to_variable text {
        report_checks -path_delay max -from [clock_pin $launch] -to [get_property $path endpoint] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
    puts $report [string trimright $text]

    lappend summary [format "%4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $lane \
        $launch_late $capture_early $crpr $skew $data_delay $clock_to_q $logic_delay $buffer_delay $wire_delay \
        $setup $slack $launch]
    puts [format "Lane %d: slack %.3f ns from %s, launch %.3f ns, capture %.3f ns" $lane $slack $launch \
        $launch_late $capture_early]
}

# Summarize the lanes
puts $report "\nSummary (ns)"
puts $report [format "%4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" lane launch capture crpr skew data \
    clk-q logic buffers wires setup slack "launch register"]
foreach line $summary {
    puts $report $line
}
close $report
puts "Wrote $folder/$release.rpt"
