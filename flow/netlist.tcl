# Netlist of a stage

source flow/settings.tcl
set stage $::env(NETLIST_STAGE)
read_db $build/$stage/$design.odb

# Write the netlist without fill and tap cells, which carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/$stage/$design.v
puts "Wrote $build/$stage/$design.v"
