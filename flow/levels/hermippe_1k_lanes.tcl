# Loop and SRAM reads of the one-macro derivative

source flow/settings.tcl
set stage $::env(LANES_STAGE)
open_stage $stage
set_propagated_clock [all_clocks]

# Read sign-off's extraction where the stage wrote it, else estimate the wires from placement
set folder $build/$stage
if {[file exists $folder/$design.slow.spef]} {
    read_signoff_spefs $folder
    set wires "sign-off's extraction"
} else {
    source $platform/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    estimate_parasitics -placement
    set wires "placement estimate"
}

# Report each lane's worst loop, template read and servo read at the slow corner
# The template read ends at the read register beside the macro's pins, and
# its worst path is listed for the first lane.
proc worst {paths} {
    if {[llength $paths] == 0} {
        error "no path to report"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
set output [open $::env(LANES_REPORT) w]
puts $output "# $stage, slow corner, $wires"
puts $output "lane  loop  template_read  servo_read"
foreach lane $lanes {
    set loop [find_timing_paths -path_delay max -to [get_pins "lane\\\[$lane\\\].u_engine.templates*/D"] -sort_by_slack]
    set read [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].$store_macro_pattern"] -sort_by_slack]
    set servo [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].u_servo.u_sram.u_macro"] -sort_by_slack]
    puts $output "$lane [worst $loop] [worst $read] [worst $servo]"
}
close $output
set input [open $::env(LANES_REPORT)]
puts [read $input]
close $input
report_checks -path_delay max -from [get_cells "lane\\\[0\\\].$store_macro_pattern"] -format full_clock_expanded -digits 3
