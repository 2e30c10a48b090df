# Integration constraints of one mode

# Read the arguments
# Each corner's file takes both sides from that corner's arrivals. Other
# corners for -max and -min are only for the view check's self-test.
if {[llength $argv] < 7} {
    puts stderr "usage: integration_sdc.tcl MODE_SDC OUTPUT REVISION MAX_CORNER MAX_ARRIVALS MIN_CORNER MIN_ARRIVALS \[RESET=CLOCK ..\]"
    exit 2
}
lassign $argv sdc_file output revision max_corner max_file min_corner min_file
set reset_clocks [lrange $argv 7 end]
set own_script [file normalize [info script]]
set sdc_folder [file dirname [file normalize $sdc_file]]

# Read the reference pins' arrivals for each side
foreach side {max min} arrivals [list $max_file $min_file] {
    set reader [interp create]
    $reader eval [list source $arrivals]
    foreach kind {reference early late} {
        foreach {clock value} [$reader eval [list array get $kind]] {
            set ${kind}($clock,$side) $value
        }
    }
    interp delete $reader
}
foreach name [lsort [array names reference]] {
    puts "integration_sdc: $name reference $reference($name), early $early($name), late $late($name) ns"
}

# Stand in for the timer's queries
# The mode's SDC is evaluated with the SDC commands below in place of the
# timer's. A query returns a handle whose text is the query itself, so that
# only ports and clocks can reach the output.
set handles 0
proc object {text} {
    set handle "@object[incr ::handles]"
    set ::objects($handle) "\[$text\]"
    return $handle
}
proc get_ports {args} { object [list get_ports {*}$args] }
proc get_clocks {args} { object [list get_clocks {*}$args] }
proc all_inputs {} { object all_inputs }
proc all_outputs {} { object all_outputs }

# Write a command with its objects as queries
proc command_text {name words} {
    set text $name
    foreach word $words {
        if {[info exists ::objects($word)]} {
            append text " $::objects($word)"
        } else {
            append text " [list $word]"
        }
    }
    return $text
}

# Keep each line with the comments above it in its source
set lines {}
set shown [dict create]
proc emit {text} {
    set level [info frame]
    while {[incr level -1] > 0} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::own_script} {
            break
        }
    }
    if {$level <= 0} {
        error "cannot place the command: $text"
    }
    set frame [info frame $level]
    set file [dict get $frame file]
    set line [dict get $frame line]
    if {![info exists ::source_lines($file)]} {
        set channel [open $file]
        set ::source_lines($file) [split [read $channel] \n]
        close $channel
        dict set ::shown $file 1
    }
    set comments {}
    for {set number [dict get $::shown $file]} {$number < $line - 1} {incr number} {
        set source_text [string trim [lindex $::source_lines($file) $number]]
        if {[string match "#*" $source_text]} {
            lappend comments $source_text
        } elseif {$source_text eq "" && [llength $comments]} {
            lappend comments ""
        }
    }
    dict set ::shown $file $line
    if {[llength $comments]} {
        lappend ::lines "" [string trimright [join $comments \n]]
    }
    lappend ::lines $text
}

# Pass these commands through
foreach name {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_load set_driving_cell
        set_max_delay set_false_path} {
    proc $name {args} "emit \[command_text $name \$args\]"
}

# Count each port budget from the clock port
# Where the reference pin launches data (inputs), the timer takes its late
# arrival for setup and its early one for hold; where it captures data
# (outputs), the other way round.
proc port_delay {name words} {
    set clock ""
    set referenced 0
    set side ""
    set delay ""
    set kept {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { set clock [lindex $words [incr index]] }
            -reference_pin { incr index; set referenced 1 }
            -max - -min { set side $word }
            -add_delay { lappend kept $word }
            default {
                if {$delay eq "" && [string is double -strict $word]} {
                    set delay $word
                } elseif {[info exists ::objects($word)]} {
                    lappend kept $word
                } else {
                    error "$name: unknown word $word"
                }
            }
        }
    }
    if {$clock eq "" || $delay eq ""} {
        error "$name needs a clock and a delay: $words"
    }
    if {$referenced} {
        if {$side eq ""} {
            error "$name with a reference pin needs -max or -min: $words"
        }
        set launch [expr {$name eq "set_input_delay"}]
        set edge [expr {($side eq "-max") == $launch ? "late" : "early"}]
        set arrival [set ::${edge}($clock,[string range $side 1 end])]
        set delay [expr {$launch ? $delay + $arrival : $delay - $arrival}]
    }
    set delay [format %.3f $delay]
    if {$delay eq "-0.000"} {
        set delay 0.000
    }
    set words [list -clock $clock]
    if {$side ne ""} {
        lappend words $side
    }
    emit [command_text $name [list {*}$words $delay {*}$kept]]
}
proc set_input_delay {args} { port_delay set_input_delay $args }
proc set_output_delay {args} { port_delay set_output_delay $args }

# Stand in for the sign-off helper
# Files beside the mode's SDC are read, and any other is taken for the helper
# that gives at_mean_arrival.
rename source tcl_source
proc source {file} {
    if {[file dirname [file normalize $file]] eq $::sdc_folder} {
        uplevel 1 [list tcl_source $file]
    } else {
        puts "integration_sdc: skipped [file tail $file], which gives at_mean_arrival"
    }
}
proc at_mean_arrival {clock} {
    if {![info exists ::reference($clock,max)] || ![info exists ::reference($clock,min)]} {
        error "no reference pin of $clock for both sides"
    }
    return [list -clock $clock -reference_pin $clock]
}

# Evaluate the mode's constraints
source $sdc_file

# Clock the resets and propagate the clocks
lappend lines "" "# Clock the resets and propagate the clocks" \
    "# A reset with no clock leaves the model's check on its pin untimed, so each" \
    "# reset arrives with its own clock, and the bound above stays its limit." \
    "# The clocks are propagated, so that the timer takes the block's clock" \
    "# latency from the models' clock tree arcs."
foreach pair $reset_clocks {
    lassign [split $pair =] port clock
    if {![info exists reference($clock,max)]} {
        error "reset $port names $clock, which has no reference pin"
    }
    lappend lines "set_input_delay -clock $clock 0.000 \[get_ports $port\]"
}
lappend lines "set_propagated_clock \[all_clocks\]"

# Write the constraints
# A level's own constraints end in its suffix, such as func_125
regsub {_[0-9]+$} [file rootname [file tail $sdc_file]] {} mode
set channel [open $output w]
if {$max_corner eq $min_corner} {
    puts $channel "# Mode $mode at the $max_corner corner, written by make views-$revision from the routed database"
    puts $channel "# Input and output delays count from the clock ports with this corner's"
    regsub {\.[a-z_]+\.[a-z]+\.sdc$} [file tail $output] ".$max_corner.lib" model
    puts $channel "# clock arrivals. Time it with the block's timing model $model."
} else {
    puts $channel "# Mode $mode, written by make views-$revision from the routed database"
    puts $channel "# Input and output delays count from the clock ports, -max with the"
    puts $channel "# $max_corner corner's clock arrivals and -min with the $min_corner corner's."
}
puts $channel [join $lines \n]
close $channel
puts "Wrote $output"
