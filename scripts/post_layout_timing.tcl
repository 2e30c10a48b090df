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

# Count each output's hold budget from its reference register's early arrival
# Sign-off takes the early clock arrival at the reference pin of an output
# delay's -min side, whereas the router's timer takes the late one less
# reconvergence credit, which read output hold up to 0.18 ns short. The
# early arrival is therefore folded into a plain output delay, as
# flow/timing_match.tcl folds the -max side. Any budget still counted from
# a reference pin after both folds stops the session.
proc fold_hold_references {folder} {
    set constraints $folder/hold_fold.sdc
    write_sdc -no_timestamp -digits 6 $constraints
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    file delete $constraints
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
    set budgets [regexp -all -inline -line $pattern $text]
    foreach {line value clock reference port} $budgets {
        set early [get_property [get_pins $reference] arrival_min_rise]
        unset_output_delay -min -clock $clock [get_ports $port]
        set_output_delay [expr {$value - $early}] -clock $clock -min -add_delay [get_ports $port]
    }
    set referenced [llength [regexp -all -inline -line {^set_output_delay .*-reference_pin} $text]]
    if {$referenced != [llength $budgets] / 5} {
        error "[expr {$referenced - [llength $budgets] / 5}] output budgets keep a reference pin after folding"
    }
    puts "Folded [expr {[llength $budgets] / 5}] output hold budgets"
}

# Read one corner alone, so that no other corner's delays mix in
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $database

# Read the wires before the constraints, as sign-off does
# The port budgets take their reference registers from the clock arrivals
# when the constraints are read, so the extracted tree must already be there.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
fold_output_references $folder
fold_hold_references $folder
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
