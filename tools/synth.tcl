# Synthesis with gatesyn

lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Slow corner, SRAM macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set macros $::env(SYNTH_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar physical-only and hold cells
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate*}

# Bar scan flip-flops, which the layout swaps in one for one
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*}

# Bar the clock gate that has no test enable. The library marks
# sg13g2_slgcp_1 dont_touch, so every instantiated gate stays, enabled or not.
set_dont_use sg13g2_lgcp_1

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach folder [lsort -unique [lmap file $rtl_files { file dirname $file }]] {
    read_rtl -include $folder
}
# Take the parts that were built alone as given netlists
set given {}
if {[info exists ::env(SYNTH_GIVEN)]} {
    set given $::env(SYNTH_GIVEN)
}
if {[llength $given]} {
    read_rtl -top $top -library_file $given $rtl_files
} else {
    read_rtl -top $top $rtl_files
}

# Keep the error module whole, so that d = x - t stays as nets in the
# netlist and the layout, where the ECO revision's outlier guard taps it.
set_keep_hierarchy template_error
read_sdc -read_dir /opt/signoff $sdc

# Keep as named nets what the ECO revision's outlier guard and threshold
# register read and gate: d, the low bits of t, the root of each lane's
# template write enable, and the register file's write strobe
set_dont_touch [get_nets [lmap bit {3 4 5 6 7 8 9 10 11 12 13 14 15 16} {format {lane[*].u_engine.error[%d]} $bit}]]
set_dont_touch [get_nets {lane[*].u_engine.selected[0] lane[*].u_engine.selected[1] lane[*].u_engine.selected[2]}]
set_dont_touch [get_nets {lane[*].u_engine.update_enable}]
set_dont_touch [get_nets write_enable]


# Aim the mapping at a shorter period than the clock's. At the real 8.5 ns the
# estimate of the layout counted the slow adders of the loop and the servo
# as met, and they missed by up to 1 ns before repair; at 7.0 ns the same
# cell count meets 8.5 ns. The reports still time against the SDC.
# A level may instead aim by its own SDC (SYNTH_AIM_PERIOD=sdc), whose path
# constraints then count, such as a tighter bound on the template loop.
set aim_period 7.0
if {[info exists ::env(SYNTH_AIM_PERIOD)] && $::env(SYNTH_AIM_PERIOD) ne ""} {
    set aim_period $::env(SYNTH_AIM_PERIOD)
}
if {$aim_period eq "sdc"} {
    synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
} else {
    synthesize -period $aim_period -stages $out_dir/stages -removed $out_dir/removed.txt
}
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 50 -digits 3 > $out_dir/timing.txt
report_checks -path_count 20000 -format end -slack_max 0 -digits 3 > $out_dir/timing_endpoints.txt
report_wns -digits 3 > $out_dir/timing_summary.txt
report_tns -digits 3 >> $out_dir/timing_summary.txt

# Template loop, and the tracker's state into its write enable
set templates [get_cells -quiet {lane[*].u_engine.templates*}]
if {[llength $templates]} {
    report_checks -to $templates -path_count 8 -digits 3 > $out_dir/timing_loop.txt
    report_checks -from [get_cells -quiet u_tracker.*] -to $templates -path_count 8 -digits 3 > $out_dir/timing_tracker.txt
}

# Count cells by kind and registers by top-level instance
set counts [dict create total 0 logic 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
set by_instance [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    if {[string match sg13g2_tie* $master]} {
        dict incr counts ties
        continue
    }
    if {[get_property $library_cell is_buffer]} {
        dict incr counts buffers
        continue
    }
    dict incr counts logic
    if {[get_property $library_cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_*gcp_* $master]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_dfr* $master] || [string match sg13g2_sdf* $master]} {
        dict incr counts flops
        set name [get_full_name $cell]
        set instance [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
        if {[regexp {^(lane\[[0-9]+\])\.([^.]+)} $name -> lane unit]} {
            set instance $lane.$unit
        }
        dict incr by_instance $instance
    }
}
set report [open $out_dir/cell_counts.txt w]
puts $report "cells $top"
puts $report [format "%-28s %8d" "all but macros" [dict get $counts total]]
puts $report [format "%-28s %8d" "buffers and ties aside" [dict get $counts logic]]
foreach kind {flops clock_gates inverters buffers ties macros} {
    puts $report [format "%-28s %8d" $kind [dict get $counts $kind]]
}
puts $report ""
puts $report "flops by instance"
foreach instance [lsort -dictionary [dict keys $by_instance]] {
    puts $report [format "%-28s %8d" $instance [dict get $by_instance $instance]]
}
close $report
puts "Wrote $out_dir/$top.v and the reports beside it"
