# Post-layout timing of one mode and corner

source flow/settings.tcl
if {[info exists ::env(POST_LAYOUT_SETTINGS)] && $::env(POST_LAYOUT_SETTINGS) ne ""} {
    source $::env(POST_LAYOUT_SETTINGS)
}
source flow/reports.tcl
source scripts/endpoint_slacks.tcl
set database $::env(POST_LAYOUT_DATABASE)
set spef $::env(POST_LAYOUT_SPEF)
set corner $::env(POST_LAYOUT_CORNER)
set mode $::env(POST_LAYOUT_MODE)
set output $::env(POST_LAYOUT_FACTS)
set folder [file dirname $output]
if {![info exists library_basis]} {
    error "no post-layout basis: POST_LAYOUT_SETTINGS must name its settings"
}

# Take sign-off's reference register of each clock in this mode and corner
source scripts/signoff_references.tcl
read_signoff_references $::env(POST_LAYOUT_REFERENCES)

# Read one corner alone, so that no other corner's delays mix in
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $database

# Read the wires before the constraints, as sign-off does
# The reference registers' clock arrivals come from the extracted tree, so
# it must already be there when the constraints are read.
read_spef $spef
set ::clock_tree_built 1
read_sdc_on_signoff_references $sdc_file
fold_output_budgets $folder
puts "Timing $database in mode $mode at the $corner corner with $spef"

# Stop where a net with loads has no extracted wire
# Spare gates and unused SRAM outputs drive no load and are never extracted,
# so only drivers whose net reaches a pin or port count.
proc net_loads {driver} {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne {} ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $driver]]}]
    if {$net in {{} NULL}} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section {}
set unwired {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$line eq "" || $section eq ""} {
        continue
    }
    if {$section eq "partial" || [net_loads $line] > 0} {
        lappend unwired "$line ($section)"
    }
}
if {$section ne "partial"} {
    error "no annotation summary from report_parasitic_annotation"
}
if {[llength $unwired] > 0} {
    error "[llength $unwired] loaded nets lack wires in $spef, such as [lrange $unwired 0 2]"
}
puts "Every loaded net has its wires from $spef"

# Write the worst slack and the slack of every endpoint, setup and hold
set facts [open $output w]
puts $facts "mode\t$mode"
puts $facts "corner\t$corner"
puts $facts "database\t$database"
puts $facts "spef\t$spef"
puts $facts "basis\t$library_basis\t$library_revision"
write_endpoint_slacks $facts

# Write each lane's template loop, and in the functional mode at the slow corner, when its d settles
if {$mode eq "func"} {
    foreach lane $lanes {
        set templates [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/D"]
        set loop [worst_between max $corner {} $templates]
        if {$loop eq "NA"} {
            error "no timed path into the templates of lane $lane"
        }
        puts $facts "loop\t$lane\t$loop"
        puts "Lane $lane template loop setup slack $loop ns"
    }
    if {$corner eq "slow"} {
        foreach lane $lanes {
            lassign [error_arrival $lane $corner] settle arrival pin
            puts $facts [format "settle\t%d\t%.3f\t%.3f\t%s" $lane $settle $arrival $pin]
            puts [format "Lane %d d settles %.3f ns after its launch edge at %s" $lane $settle $pin]
        }
    }
}
puts $facts "end"
close $facts

# Keep the worst paths of each check for reading
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $folder/hold.rpt
puts "Wrote $output"
