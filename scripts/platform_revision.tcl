# Timing at one library revision

source flow/settings.tcl
if {[info exists ::env(POST_LAYOUT_SETTINGS)] && $::env(POST_LAYOUT_SETTINGS) ne ""} {
    source $::env(POST_LAYOUT_SETTINGS)
}
source scripts/endpoint_slacks.tcl
if {![info exists library_revision]} {
    error "no post-layout basis: POST_LAYOUT_SETTINGS must name it"
}
set corner $::env(REVISION_CORNER)
set mode $::env(REVISION_MODE)
set work $::env(REVISION_WORK)
set spef $::env(REVISION_SPEF)
set started [clock milliseconds]
file mkdir $work

# Stop unless the standard cells have the revision that the run asks for
set lib [lindex [set ${corner}_libs] 0]
set revision [liberty_revision $lib]
if {$revision ne $::env(REVISION_ASKED) || $library_revision ne $::env(REVISION_ASKED)} {
    error "$lib has revision $revision, not the $::env(REVISION_ASKED) that the run asks for"
}

# Stop unless the wires are sign-off's extraction of this design at this corner
# The three corners' files of sign-off's extraction differ in their
# capacitance unit alone. The router's own extraction writes 1 PF at every
# corner, so that a typical file would pass on its unit, and its body differs
# from its neighbours'.
proc spef_body {path} {
    if {![file readable $path]} {
        error "no SPEF $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*DESIGN "([^"]*)"} $text -> top] || ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> value unit]} {
        error "$path has no *DESIGN or *C_UNIT line"
    }
    regsub -line {^\*C_UNIT .*$} $text {} text
    return [list $top $value $unit $text]
}
lassign [spef_body $spef] top value unit body
set scale [dict get $signoff_cap_scale $corner]
if {$top ne $design} {
    error "$spef is the extraction of $top, not of $design"
}
if {![string is double -strict $value] || $value != $scale || $unit ne "PF"} {
    error "$spef has *C_UNIT $value $unit, not $scale PF: it is not sign-off's extraction at the $corner corner"
}
foreach other [dict keys $signoff_cap_scale] {
    if {$other eq $corner} {
        continue
    }
    set neighbour [regsub "\\.$corner\\.spef\$" $spef ".$other.spef"]
    if {[lindex [spef_body $neighbour] 3] ne $body} {
        error "$spef and $neighbour are not one extraction scaled by corner: not sign-off's basis"
    }
}
unset body
puts "Wires of $spef: *C_UNIT $value $unit, one extraction with its neighbours"

# Read the routed database with this corner's libraries, wires and the mode's constraints
# The wires are read before the constraints, as sign-off reads them, so
# that the input budgets take their reference registers on the extracted
# tree. In a session of one corner read_signoff_spefs reads the slow file
# of its folder, so the session's folder gives that name to this corner's
# SPEF, and the output budgets are then folded as sign-off counts them.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(REVISION_DATABASE)
set link $work/$design.slow.spef
file delete $link
file link -symbolic $link [file normalize $spef]
read_spef $link
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_signoff_spefs $work

# Write every endpoint's slack in the post-layout reports' form, for the flow's correlation
set endpoints [open $work/endpoints.tsv w]
foreach {key value} [list mode $mode corner $corner database $::env(REVISION_DATABASE) spef $spef] {
    puts $endpoints "$key\t$value"
}
puts $endpoints "basis\t$library_basis\t$library_revision"
write_endpoint_slacks $endpoints
puts $endpoints "end"
close $endpoints

set facts [open $work/facts.tsv w]
proc fact {args} {
    puts $::facts [join $args \t]
}
fact basis $library_basis $library_revision
fact case $mode $corner
fact wires $spef $value

# Report the worst slack and the failing endpoints
proc slack {value} {
    if {$value eq {}} {
        return none
    }
    return [format %.4f $value]
}
foreach {delay check} {max setup min hold} {
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        if {[get_property $end slack] < 0.0} {
            incr failing
        }
    }
    fact worst $check [slack [worst_slack -$delay]] $failing
    puts "Worst $check slack [slack [worst_slack -$delay]] ns, $failing failing endpoints"
}

# Report the template loop of each lane
proc worst_path {delay args} {
    return [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] 0]
}
foreach lane $lanes {
    set templates [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/D"]
    if {[llength $templates] == 0} {
        error "no template registers in lane $lane"
    }
    set path [worst_path max -to $templates]
    if {$path eq {}} {
        error "no timed path to the templates of lane $lane"
    }
    fact loop $lane [slack [get_property $path slack]]
}

# Report the port budgets by group, the ports that share the first word of their name and a clock
proc clock_name {clock} {
    return [expr {$clock eq {} ? "none" : [get_name $clock]}]
}
set budgets [dict create]
foreach {direction ports option side} [list input [all_inputs -no_clocks] -from startpoint_clock output [all_outputs] -to endpoint_clock] {
    foreach port $ports {
        set word [lindex [split [get_name $port] _] 0]
        foreach {delay check} {max setup min hold} {
            set path [worst_path $delay $option $port]
            if {$path eq {}} {
                continue
            }
            set key [list $direction ${word}_* [clock_name [get_property $path $side]]]
            set value [get_property $path slack]
            if {![dict exists $budgets $key $check] || $value < [dict get $budgets $key $check]} {
                dict set budgets $key $check $value
            }
        }
    }
}
if {[dict size $budgets] == 0} {
    error "no port budget is timed"
}
dict for {key checks} $budgets {
    set setup [expr {[dict exists $checks setup] ? [dict get $checks setup] : {}}]
    set hold [expr {[dict exists $checks hold] ? [dict get $checks hold] : {}}]
    fact port {*}$key [slack $setup] [slack $hold]
}

# Report slew, capacitance and fanout against the library's limits
foreach kind {slew capacitance fanout} {
    with_output_to_variable text {report_check_types -max_$kind -digits 4}
    if {![regexp -line {^\S+\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> worst]} {
        error "no worst max_$kind check in: $text"
    }
    with_output_to_variable text {report_check_types -max_$kind -violators -digits 4}
    set count [regexp -all -line {^\S+\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)$} $text]
    fact limit $kind $worst $count
    puts "max_$kind worst slack $worst, $count violators"
}

# Report a path with every stage, and return its data pins with their edges
# A spec lists the pins from the startpoint to the endpoint as edge and name,
# which the timer follows exactly at any library revision.
proc object_named {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $found] != 1} {
        error "no single pin or port $name"
    }
    return $found
}
proc spec_options {spec} {
    set options {}
    set last [expr {[llength $spec] - 1}]
    foreach pin $spec {
        lassign $pin edge name
        set index [expr {[llength $options] / 2}]
        set rise [expr {$edge eq "^" ? "rise" : "fall"}]
        set object [object_named $name]
        if {$index == $last} {
            lappend options -${rise}_to $object
        } elseif {$index == 0 && [string first / $name] < 0} {
            lappend options -${rise}_from $object
        } else {
            lappend options -${rise}_through $object
        }
    }
    return $options
}
proc report_path {delay options} {
    with_output_to_variable text {report_checks -path_delay $delay {*}$options \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 6}
    return $text
}
proc data_spec {text start} {
    set spec {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time" $line]} {
            break
        }
        if {[regexp {\s([\^v])\s+(\S+)\s+\([^)]*\)$} $line -> edge name] && ($spec ne {} || $name eq $start)} {
            lappend spec [list $edge $name]
        }
    }
    return $spec
}

# Time one path by its spec, write its report, and return its slack
set paths [open $work/paths.rpt w]
proc time_spec {number delay spec} {
    set options [spec_options $spec]
    set found [find_timing_paths -path_delay $delay {*}$options]
    if {[llength $found] != 1} {
        error "path $number is not found at revision $::library_revision"
    }
    set path [lindex $found 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set text [report_path $delay $options]
    if {[data_spec $text $start] ne $spec} {
        error "path $number takes other pins at revision $::library_revision"
    }
    puts $::paths "path $number $delay"
    puts $::paths $text
    fact path $number $delay [slack [get_property $path slack]] $start $end
    return [get_property $path slack]
}

# Explain the worst failing endpoints of each check, or time again those of the platform's run
set retimed [expr {[info exists ::env(REVISION_RETIME)] ? $::env(REVISION_RETIME) : ""}]
if {$retimed eq ""} {
    set specs [open $work/paths.tsv w]
    set number 0
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
            -slack_max 0.0 -sort_by_slack]
        foreach end [lrange $ends 0 9] {
            if {[get_property $end slack] >= 0.0} {
                continue
            }
            incr number
            set start [get_full_name [get_property $end startpoint]]
            set spec [data_spec [report_path $delay [list -to [get_property $end endpoint]]] $start]
            if {[llength $spec] < 2} {
                error "no data path to [get_full_name [get_property $end endpoint]] in its report"
            }
            if {abs([time_spec $number $delay $spec] - [get_property $end slack]) > 1e-6} {
                error "path $number by its pins does not repeat the slack of its endpoint"
            }
            puts $specs [join [list $number $delay $spec] \t]
        }
    }
    close $specs
    puts "Explained $number failing paths"
} else {
    set specs [open $retimed]
    set number 0
    foreach line [split [string trim [read $specs]] \n] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            error "unread line in $retimed: $line"
        }
        lassign $fields number delay spec
        time_spec $number $delay $spec
    }
    close $specs
    puts "Retimed $number paths of $retimed"
}
close $paths

set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
fact seconds $seconds
fact complete
close $facts
puts "Wrote $work/facts.tsv after $seconds s"
