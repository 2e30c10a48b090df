# Clock arrival at the port budgets' reference pins

source flow/settings.tcl
source $::env(POST_LAYOUT_SETTINGS)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work $::env(VIEWS_WORK)
set tag [expr {$library_basis eq "platform" ? "rev[string map {. _} $library_revision]." : ""}]

# Read the routed block with this corner's wires
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $work/$design.$corner.spef

# Read the mode's constraints as sign-off does
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# Record each clock's reference pin and the early and late arrival of its rising edge there
set output $work/latency.$tag$mode.$corner.tcl
set file [open $output w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        error "no reference pin for $clock"
    }
    set pin [dict get $words -reference_pin]
    with_output_to_variable report {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $report"
    }
    puts $file [list set reference($clock) [get_full_name $pin]]
    puts $file [list set early($clock) $early]
    puts $file [list set late($clock) $late]
    puts "$mode $corner $clock: [get_full_name $pin] early $early late $late"
}
close $file
puts "Wrote $output"
