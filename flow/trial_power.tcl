# Workload power of a stage before routing

source flow/settings.tcl
set stage $::env(TRIAL_STAGE)
set vcd $::env(TRIAL_VCD)
set table $::env(TRIAL_TABLE)

# Read the stage's DEF, as sign-off reads a layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $build/$stage/$design.def
read_sdc $sdc_file

# Time with the tree as built and wires estimated from placement
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Annotate the workload's toggles
read_vcd -scope hermippe_tb/dut $vcd
report_power -digits 4

# Write each instance's power, in watts
set out [open $table w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
    set total [expr {$total + [lindex $figures 3]}]
}
close $out
puts [format "Trial power of %s: %.3f mW, table in %s" $stage [expr {$total * 1000.0}] $table]
