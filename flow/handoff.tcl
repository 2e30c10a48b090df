# Block views for the chip

source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set folder $build/base/handoff
file mkdir $folder

# Read the routed block at one corner
# Each corner has a session of its own, so that no view takes another
# corner's delays. The constraints have no driving cells, which would
# otherwise count into every arc of the timing model.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build/detail_route/$design.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Extract the wires with the platform's rules and time with them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.$corner.spef
read_spef $folder/$design.$corner.spef
puts "Wrote $folder/$design.$corner.spef"

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $folder/$design.$corner.lib
puts "Wrote $folder/$design.$corner.lib"

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $folder/$design.v
    write_sdc $folder/$design.sdc
    puts "Wrote $folder/$design.lef, .v and .sdc"
}
exit
