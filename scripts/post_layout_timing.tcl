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
set references_file $::env(POST_LAYOUT_REFERENCES)
set channel [open $references_file]
set signoff_references {}
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "reference"} {
        continue
    }
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        error "unread reference line in $references_file: $line"
    }
    dict set signoff_references [lindex $fields 1] [lrange $fields 2 3]
}
close $channel
if {![dict size $signoff_references]} {
    error "$references_file names no reference register"
}

# Count every port budget from sign-off's reference register
# The constraints' helper picks the register nearest the mean clock arrival
# among the registers that the router's timer lists, and sign-off's timer
# lists others, which put the output budgets up to 0.029 ns off sign-off's.
# at_mean_arrival is therefore replaced by sign-off's pick after every
# sourced file, before the constraints call it.
set reference_calls {}
proc signoff_edge {clock} {
    set name [get_name [get_clocks $clock]]
    if {![dict exists $::signoff_references $name]} {
        error "$::references_file names no reference register of $name"
    }
    set pin [get_pins -quiet [lindex [dict get $::signoff_references $name] 0]]
    if {[llength $pin] != 1} {
        error "sign-off's reference register of $name, [lindex [dict get $::signoff_references $name] 0], is not in the layout"
    }
    dict incr ::reference_calls $name
    return [list -clock $name -reference_pin $pin]
}
proc take_signoff_edge {args} {
    if {[info procs ::at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} {signoff_edge $clock}
    }
}

# Fold each output budget's reference register into a plain output delay
# Sign-off counts an output budget from the late clock arrival at its
# reference pin for setup and from the early one for hold, whereas the
# router's timer takes the early one with reconvergence credit for setup
# and the late one less that credit for hold, which read output paths up to
# 0.2 ns off. Any budget that still names another register than sign-off's,
# or an output budget left with a reference pin, stops the session.
proc fold_output_budgets {folder} {
    set constraints $folder/fold.sdc
    write_sdc -no_timestamp -digits 6 $constraints
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    file delete $constraints
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
    set budgets [regexp -all -inline -line $pattern $text]
    set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text]
    if {$referenced != [llength $budgets] / 7} {
        error "[expr {$referenced - [llength $budgets] / 7}] port budgets with a reference pin are unread"
    }
    set folded 0
    foreach {line direction value clock side reference port} $budgets {
        set expected [lindex [dict get $::signoff_references $clock] 0]
        if {$reference ne $expected} {
            error "the $direction budget of $port counts from $reference, not from sign-off's $expected"
        }
        if {$direction eq "output"} {
            set arrival [get_property [get_pins $reference] arrival_${side}_rise]
            unset_output_delay -$side -clock $clock [get_ports $port]
            set_output_delay [expr {$value - $arrival}] -clock $clock -$side -add_delay [get_ports $port]
            incr folded
        }
    }
    puts "Folded $folded output budgets, setup and hold"
}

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
trace add execution source leave take_signoff_edge
read_sdc $sdc_file
trace remove execution source leave take_signoff_edge
set_propagated_clock [all_clocks]
if {![dict size $reference_calls]} {
    error "$sdc_file never asked for a reference register, so sign-off's could not be taken"
}

# Report each clock's reference register, with its clock arrival here and in sign-off
dict for {clock calls} $reference_calls {
    lassign [dict get $signoff_references $clock] pin latency
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts [format "Port budgets of %s from %s, sign-off's register: arrival %.6f to %.6f ns, sign-off's midpoint %.6f ns" \
        $clock $pin $early $late $latency]
}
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
