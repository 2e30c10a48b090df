# Template loops of a global route or a routed layout

source flow/settings.tcl
source scripts/signoff_references.tcl
source scripts/route_basis_wires.tcl
set layout $::env(ROUTE_DATABASE)
set wires $::env(ROUTE_WIRES)
set folder $::env(ROUTE_OUTPUT)
file mkdir $folder
set wire_list {}

# Take another level's forecast of the routed wires, to try it on this one
if {[info exists ::env(ROUTE_FORECAST)] && $::env(ROUTE_FORECAST) ne ""} {
    source $::env(ROUTE_FORECAST)
    puts "Forecast of the routed wires from $::env(ROUTE_FORECAST)"
}

# Read the layout at the slow corner, with sign-off's reference registers
read_signoff_references $::env(ROUTE_REFERENCES)
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_db $layout
set ::clock_tree_built 1

# Estimate the global routes as the level does, or read the routed wires
# The plain estimate is kept for the forecast's factors, and the wires timed
# on are written for the path-group session.
if {$wires eq "global"} {
    read_sdc_on_signoff_references $sdc_file
    source $platform/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    if {[info exists global_route_wire_values]} {
        read_wire_values $global_route_wire_values
    }
    estimate_parasitics -global_routing -spef_file $folder/estimate.raw.spef
    scale_spef_capacitance $folder/estimate.raw.spef $folder/$design.estimate.spef {}
    file delete $folder/estimate.raw.spef

    # List the clock nets, and the signal nets with their guide length and driver slack on the plain estimate
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            append wire_list "wire\t[$net getName]\tclock\t\t\n"
        } elseif {[$net getSigType] eq "SIGNAL"} {
            set length [guide_length $net]
            set slack [driver_slack $net]
            if {$slack ne {} && $length > 0} {
                append wire_list [format "wire\t%s\tsignal\t%.1f\t%.4f\n" [$net getName] $length $slack]
            }
        }
    }

    # Time on the level's forecast where it sets one
    if {[info exists global_route_forecast]} {
        forecast_routed_wires $folder
        file rename -force $folder/$design.forecast.slow.spef $folder/$design.slow.spef
        set basis "forecast"
    } else {
        file copy -force $folder/$design.estimate.spef $folder/$design.slow.spef
        set basis "estimate"
    }
} else {
    read_spef $wires
    read_sdc_on_signoff_references $sdc_file
    set basis "extraction"
}
fold_output_budgets $folder

# Write the worst path into each lane's templates: slack, clock arrivals at
# its two registers, data arrival and the nets it runs through
set output [open $folder/loops.txt w]
puts $output "layout\t$layout\t$basis"
foreach lane $lanes {
    set templates [get_pins -hierarchical "lane\\\[$lane\\\].u_engine.templates*/D"]
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $templates -sort_by_slack] 0]
    if {$path eq {}} {
        error "no path into the templates of lane $lane"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch 0.0
    set launch_clock [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
    if {$launch_clock ne {}} {
        set launch [get_property $launch_clock arrival_max_rise]
    }
    set capture [get_property [get_pins "[get_full_name [get_cells -of_objects $end]]/CLK"] arrival_max_rise]
    puts $output [format "loop\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s" $lane [get_property $path slack] $launch $capture \
        [get_property $path arrival] [get_full_name $start] [get_full_name $end]]
    set seen {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne {} && [get_full_name $net] ni $seen} {
            lappend seen [get_full_name $net]
            puts $output "net\t$lane\t[get_full_name $net]"
        }
    }
}

puts -nonewline $output $wire_list
puts $output "end"
close $output
puts "Wrote $folder/loops.txt"
