# Port budgets on sign-off's reference registers

# Take sign-off's reference register of each clock from a timing table of one mode and corner
proc read_signoff_references {path} {
    set ::references_file $path
    set ::signoff_references {}
    set ::reference_calls {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "reference"} {
            continue
        }
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "unread reference line in $path: $line"
        }
        dict set ::signoff_references [lindex $fields 1] [lrange $fields 2 3]
    }
    close $channel
    if {![dict size $::signoff_references]} {
        error "$path names no reference register"
    }
}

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

# Read the constraints with every port budget on sign-off's reference register
# The constraints' helper picks the register nearest the mean clock arrival
# among the registers that the router's timer lists, and sign-off's timer
# lists others, which put the output budgets up to 0.029 ns off sign-off's.
# at_mean_arrival is therefore replaced by sign-off's pick after every
# sourced file, before the constraints call it.
proc read_sdc_on_signoff_references {sdc} {
    trace add execution source leave take_signoff_edge
    read_sdc $sdc
    trace remove execution source leave take_signoff_edge
    set_propagated_clock [all_clocks]
    if {![dict size $::reference_calls]} {
        error "$sdc never asked for a reference register, so sign-off's could not be taken"
    }
}

# Fold each output budget's reference register into a plain output delay
# Sign-off counts an output budget from the late clock arrival at its
# reference pin for setup and from the early one for hold, whereas the
# router's timer takes the early one with reconvergence credit for setup
# and the late one less that credit for hold, which read output paths up to
# 0.2 ns off. Any budget that still names another register than sign-off's,
# or an output budget left with a reference pin, stops the session. The
# wires must be read first, since the fold takes the arrivals as they stand.
proc fold_output_budgets {folder} {
    dict for {clock calls} $::reference_calls {
        lassign [dict get $::signoff_references $clock] pin latency
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts [format "Port budgets of %s from %s, sign-off's register: arrival %.6f to %.6f ns, sign-off's midpoint %.6f ns" \
            $clock $pin $early $late $latency]
    }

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
