# Forecast of the routed wires on a global route

# Return the length of a net's guides beyond their width
proc guide_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + (max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / double($dbu)}]
    }
    return $length
}

# Return the worst setup slack at a net's driver, or nothing for a net without one
proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne {}} {
                return [get_property $pin slack_max]
            }
        }
    }
    return {}
}

# Scale the estimated wire capacitance of the clock nets and the long late
# nets, and time on the result
# The estimate is written as SPEF, a file a corner, and read back scaled.
# Nets are picked on the plain estimate, so call this right after
# estimate_parasitics -global_routing.
proc forecast_routed_wires {folder} {
    dict with ::global_route_forecast {}
    set scales {}
    set counts {clock 0 late 0}
    foreach net [[ord::get_db_block] getNets] {
        set name [string map {\\ {}} [$net getName]]
        if {[$net getSigType] eq "CLOCK"} {
            dict set scales $name $clock_scale
            dict incr counts clock
        } elseif {[$net getSigType] eq "SIGNAL" && [guide_length $net] >= $late_length} {
            set slack [driver_slack $net]
            if {$slack ne {} && $slack < $late_slack} {
                dict set scales $name $late_scale
                dict incr counts late
            }
        }
    }

    file mkdir $folder
    set corners [lmap scene [sta::scenes] {$scene name}]
    set raw $folder/estimate.spef
    estimate_parasitics -global_routing -spef_file $raw
    foreach corner $corners {
        set source [expr {[llength $corners] == 1 ? $raw : "[file rootname $raw]_$corner.spef"}]
        set target $folder/$::design.forecast.$corner.spef
        scale_spef_capacitance $source $target $scales
        file delete $source
        if {[llength $corners] == 1} {
            read_spef $target
        } else {
            read_spef -corner $corner $target
        }
    }
    puts [format "Forecast of the routed wires: %d clock nets at %.3f, %d long late nets at %.3f of their estimated capacitance" \
        [dict get $counts clock] $clock_scale [dict get $counts late] $late_scale]
}

# Copy a SPEF with the capacitance of some nets scaled, its writer's name left out
proc scale_spef_capacitance {source target scales} {
    set input [open $source]
    set output [open $target w]
    set names {}
    set scale {}
    set section {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
            set name [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
            set scale [expr {[dict exists $scales $name] ? [dict get $scales $name] : {}}]
            set section {}
            if {$scale ne {}} {
                set line "*D_NET $net [format %.6g [expr {$total * $scale}]]"
            }
        } elseif {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\*RES*} $line] || [string match {\*CONN*} $line] || [string match {\*END*} $line]} {
            set section {}
        } elseif {$section eq "cap" && $scale ne {}} {
            set fields [split [string trim $line]]
            lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
            set line [join $fields]
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
        } elseif {[string match {\*PROGRAM *} $line]} {
            set line {*PROGRAM "router"}
        } elseif {[string match {\*VERSION *} $line]} {
            set line {*VERSION ""}
        }
        puts $output $line
    }
    close $input
    close $output
}
