# Block views at one corner

source flow/settings.tcl
source $::env(POST_LAYOUT_SETTINGS)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set tag [expr {$library_basis eq "platform" ? "rev[string map {. _} $library_revision]." : ""}]

# Read the routed block at this corner alone
# A session with several corners writes slow delays into the fast model, so
# every corner has a session of its own.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1

# Extract the wires as sign-off does, with its capacitance scale by corner
# The slow session of sign-off's library writes the wires of every corner,
# and the other sessions, which make runs after it, read their own.
if {$corner eq "slow" && $library_basis eq "signoff"} {
    read_signoff_parasitics $work

    # Blank the extraction's date and vendor, so that a rebuild gives the same files
    # The flat names keep the slash of their module paths unescaped, so the
    # header takes the divider that sign-off's extraction declares, under
    # which a reader keeps each name whole.
    foreach name {slow typ fast} {
        set channel [open $work/$design.$name.spef]
        set text [read $channel]
        close $channel
        regsub -line {^\*DATE .*$} $text {*DATE ""} text
        regsub -line {^\*VENDOR .*$} $text {*VENDOR ""} text
        regsub -line {^\*DIVIDER .*$} $text {*DIVIDER |} text
        set channel [open $work/$design.$name.spef w]
        puts -nonewline $channel $text
        close $channel
    }
} else {
    read_spef $work/$design.$corner.spef
}

# Write the timing model
# The functional constraints are read without set_driving_cell, which would
# otherwise count into every arc of the model.
read_sdc $work/sdc/$::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_[string map {. _} $tag]$corner $work/$design.$tag$corner.lib
puts "Wrote $work/$design.$tag$corner.lib at library revision $library_revision"

# Write the netlists and the abstract's pins once
if {$corner eq "slow" && $library_basis eq "signoff"} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $work/$design.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $work/$design.pg.v
    write_abstract_lef -bloat_occupied_layers $work/$design.pins.lef
    puts "Wrote $work/$design.v, .pg.v and .pins.lef"
}
