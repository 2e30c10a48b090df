# Detailed placement

source flow/settings.tcl
open_stage scan_stitch

# Buffer the chains, repair slew, load and fanout, then setup with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report area and timing at the slow corner
file mkdir $build/detail_place
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/detail_place/timing.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 3 >> $build/detail_place/timing.rpt

# Report the template loop and the SRAM reads of each lane
set report [open $build/detail_place/lanes.rpt w]
puts $report "lane  loop slack  template read slack  servo read slack (ns)"
foreach lane {0 1 2 3} {
    set loop [find_timing_paths -path_delay max -to [get_pins "lane\\\[$lane\\\].u_engine.templates*/D"]]
    set store [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].u_store.macro*.u_sram.u_macro"]]
    set servo [find_timing_paths -path_delay max -from [get_cells "lane\\\[$lane\\\].u_servo.u_sram.u_macro"]]
    puts $report [format "%4d  %10.3f  %19.3f  %16.3f" $lane \
        [get_property $loop slack] [get_property $store slack] [get_property $servo slack]]
}
close $report
set report [open $build/detail_place/lanes.rpt]
puts [read $report]
close $report

save_stage detail_place
exit
