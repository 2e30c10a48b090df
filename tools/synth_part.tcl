# Synthesis of one part for speed

lassign $argv top budget out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Slow corner and the technology's wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate* sg13g2_sdf* sg13g2_lgcp_1}
set_design_rules -same_polarity

read_rtl -top $top $rtl_files

# Give the part its budget from inputs to outputs
# The whole design's clock leaves it slack, so without a budget of its own
# it is built for area.
create_clock -name budget -period 8.5
set_input_delay 0.0 -clock budget [all_inputs]
set_output_delay [expr {8.5 - $budget}] -clock budget [all_outputs]
set_port_buffer -none

synthesize -goal speed
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 4 -digits 3 > $out_dir/timing.txt
puts "Wrote $out_dir/$top.v"
