# Derates, ports and crossings of both modes

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads and drivers at every port
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# Front end, south edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports adc*]
set_input_delay {*}$core_edge -min 0.0 [get_ports adc*]
set_output_delay {*}$core_edge -max 3.8 [get_ports dac*]
set_output_delay {*}$core_edge -min 0.0 [get_ports dac*]

# Stimulator
set_input_delay {*}$core_edge -max 3.0 [get_ports stim*]
set_input_delay {*}$core_edge -min 0.0 [get_ports stim*]

# Compression block, west edge
set_output_delay {*}$core_edge -max 4.6 [get_ports corrected*]
set_output_delay {*}$core_edge -min 0.0 [get_ports corrected*]

# Downlink command stream
set link_edge [at_mean_arrival link_clk]
set_input_delay {*}$link_edge -max 25.0 [get_ports cmd*]
set_input_delay {*}$link_edge -min 0.0 [get_ports cmd*]

# Both resets assert asynchronously and are released by their own reset_sync,
# so only the wire to the synchronizer is bounded and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# The bridge carries clk and link_clk signals only into synchronizers or as
# held data that is read after the request has passed three stages, so each
# crossing is bounded to one core period without clock latency and its hold
# check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
