# Stage listing of a lane's worst template-loop path

# Write the worst setup path into a lane's template registers, or the worst
# path from a start register to an end pin through the listed pins if they
# are named, as JSON with each pin's slew, capacitance and fanout, for the
# record's table of stages. Return the path's start, end and cell outputs.
proc write_loop_path {lane file {from {}} {to {}} {through {}}} {
    set templates [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/D"]
    if {[llength $templates] == 0} {
        error "no template registers in lane $lane"
    }
    if {$from eq {}} {
        set options [list -to $templates]
    } else {
        set options [list -from [get_cells [string map {[ \\[ ] \\]} $from]] -to [get_pins [string map {[ \\[ ] \\]} $to]]]
        foreach pin $through {
            lappend options -through [get_pins [string map {[ \\[ ] \\]} $pin]]
        }
    }
    set path [lindex [find_timing_paths -path_delay max {*}$options -sort_by_slack] 0]
    if {$path eq {}} {
        error "no timed path into the templates of lane $lane"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set outputs {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend outputs [get_full_name $pin]
        }
    }
    with_output_to_variable text {report_checks -path_delay max {*}$options -format json \
        -fields {slew cap fanout input_pins} -digits 4}
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts [format "Lane %d loop path %s -> %s, slack %.4f ns, in %s" $lane $start $end $slack $file]
    return [list $start $end $outputs]
}
