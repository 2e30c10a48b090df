# Worst slack by path group

source flow/settings.tcl
set layout $::env(GROUP_DATABASE)
set output $::env(GROUP_REPORT)
set folder [file dirname $output]
set window 0.6
if {[info exists ::env(GROUP_WINDOW)]} {
    set window $::env(GROUP_WINDOW)
}

# Take sign-off's reference registers from GROUP_REFERENCES, a table of one corner
set signoff_edges [expr {[info exists ::env(GROUP_REFERENCES)] && $::env(GROUP_REFERENCES) ne ""}]
if {$signoff_edges} {
    if {![info exists ::env(GROUP_CORNERS)] || [llength $::env(GROUP_CORNERS)] != 1} {
        error "sign-off's reference registers hold at one corner, and the session is not of one corner in GROUP_CORNERS"
    }
    if {[info exists ::env(GROUP_PLACED)] || (![info exists ::env(GROUP_GLOBAL_ROUTE)] && ![info exists ::env(GROUP_SPEF)])} {
        error "sign-off's reference registers need a global route or the routed wires in GROUP_SPEF"
    }
    set table [file tail [file dirname $::env(GROUP_REFERENCES)]]
    if {![string match "$::env(GROUP_CORNERS)_*" $table]} {
        error "$::env(GROUP_REFERENCES) is sign-off's table of $table, not of the $::env(GROUP_CORNERS) corner"
    }
    source scripts/signoff_references.tcl
    read_signoff_references $::env(GROUP_REFERENCES)
}

# Read the layout at the slow corner, or at each corner of GROUP_CORNERS
if {[info exists ::env(GROUP_CORNERS)]} {
    set corners $::env(GROUP_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}
read_db $layout

# Extract the routed wires as sign-off does, a SPEF a corner, for the sessions that follow
# Reading them back takes the slow file and folds the output budgets, of
# which there are none before the constraints.
if {[info exists ::env(GROUP_EXTRACT)]} {
    if {![info exists ::match_signoff_timing] || !$::match_signoff_timing} {
        error "the level's settings do not extract as sign-off does"
    }
    read_signoff_parasitics $folder
    set listing [open $output w]
    puts $listing "Wires of $layout, sign-off's extraction"
    foreach corner [dict keys $signoff_cap_scale] {
        puts $listing "$corner\t$design.$corner.spef"
    }
    close $listing
    puts "Wrote $output"
    exit
}

# Read the constraints, with sign-off's reference registers where they are taken
proc read_constraints {} {
    set ::clock_tree_built 1
    if {$::signoff_edges} {
        read_sdc_on_signoff_references $::sdc_file
    } else {
        read_sdc $::sdc_file
        set_propagated_clock [all_clocks]
    }
}

# Time a placed layout on estimated wires and ideal clocks, a global route on
# its estimated wires and tree, and a routed one on extracted wires and its tree
if {[info exists ::env(GROUP_PLACED)]} {
    read_sdc $sdc_file
    source $platform/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    estimate_parasitics -placement
    set wires "estimated wires, ideal clocks"
} elseif {[info exists ::env(GROUP_GLOBAL_ROUTE)]} {
    read_constraints
    source $platform/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    set wires "global-route wires"
    if {[info exists global_route_wire_values]} {
        read_wire_values $global_route_wire_values
        set wires "global-route wires of $global_route_wire_values"
    }
    estimate_parasitics -global_routing
} elseif {[info exists ::env(GROUP_SPEF)]} {
    if {[info exists corners] && ![string match "*.$corners.spef" $::env(GROUP_SPEF)]} {
        error "$::env(GROUP_SPEF) is not the wires of the $corners corner"
    }
    read_spef $::env(GROUP_SPEF)
    read_constraints
    set wires "wires of [file tail $::env(GROUP_SPEF)]"
} else {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {[info exists ::match_signoff_timing] && $::match_signoff_timing} {
        read_signoff_parasitics [file dirname $output]
    } else {
        set spef [file rootname $output].spef
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    set wires "extracted wires"
}
if {$signoff_edges} {
    fold_output_budgets $folder
    append wires ", port budgets on sign-off's registers of $table"
}

# Name the group of an endpoint by its lane and unit
# The template loop ends at a lane's running templates; SRAM pins count with
# the unit that holds the SRAM.
proc group_of {pin} {
    if {[regexp {^lane\[(\d)\]\.u_engine\.templates} $pin -> lane]} {
        return "lane $lane template loop"
    }
    if {[regexp {^lane\[(\d)\]\.([a-z_]+)} $pin -> lane unit]} {
        return "lane $lane $unit"
    }
    if {[regexp {^([a-z_]+)[.\[/]} $pin -> unit]} {
        return $unit
    }
    regsub {\[\d+\]$} $pin {} port
    return "port $port"
}

set period [get_property [get_clocks clk] period]

# Group the endpoints whose worst path starts at an input port by that port as well
set input_groups [expr {[info exists ::env(GROUP_INPUT_PORTS)] && $::env(GROUP_INPUT_PORTS)}]

# Write the worst path of each group that comes within the window, worst first
# A session of several corners times one of them, named in scenes, per report.
proc write_groups {output corner check scenes} {
    set options [list -path_delay [dict get {setup max hold min} $check]]
    if {$scenes ne {}} {
        lappend options -scenes $scenes
    }
    set ends [find_timing_paths {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max $::window]
    set worst [dict create]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        set slack [get_property $end slack]
        set groups [list [group_of [string map {\\ {}} $pin]]]
        if {$::input_groups && [string first / $from] < 0} {
            lappend groups "from port [regsub {\[\d+\]$} $from {}]"
        }
        foreach group $groups {
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack $from $pin]
            }
        }
    }
    set hold [expr {$check eq "hold"}]
    if {[dict size $worst] == 0} {
        error "no [expr {$hold ? "hold " : ""}]path of $::layout comes within $::window ns of failing"
    }
    set report [open $output w]
    puts $report "Layout $::layout, $corner corner, $::wires, clk period [format %.3f $::period] ns"
    puts $report "Groups within $::window ns of failing[expr {$hold ? " hold" : ""}], worst path of each"
    puts $report [format "%-28s %8s  %s" group slack "startpoint -> endpoint"]
    foreach group [lsort -command [list apply {{worst a b} {
            expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}}} $worst] [dict keys $worst]] {
        lassign [dict get $worst $group] slack from to
        puts $report [format "%-28s %8.3f  %s -> %s" $group $slack $from $to]
    }
    close $report
    puts "Wrote $output with [dict size $worst] groups"
}

# Write one report a corner and check of GROUP_CORNERS and GROUP_CHECKS,
# named after GROUP_REPORT, which then lists them
if {[info exists ::env(GROUP_CORNERS)]} {
    set checks setup
    if {[info exists ::env(GROUP_CHECKS)]} {
        set checks $::env(GROUP_CHECKS)
    }
    set listing {}
    foreach corner $corners {
        foreach check $checks {
            set name [file rootname $output].$corner.$check.rpt
            write_groups $name $corner $check $corner
            lappend listing "$corner\t$check\t[file tail $name]"
        }
    }
    set index [open $output w]
    puts $index "Reports of $layout, $wires"
    puts $index [join $listing \n]
    close $index
    puts "Wrote $output with [llength $listing] reports"
} else {
    write_groups $output slow setup {}
}
