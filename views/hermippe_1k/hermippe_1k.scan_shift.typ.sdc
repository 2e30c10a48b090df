# Mode scan_shift at the typ corner, written by make views-hermippe_1k from the routed database
# Input and output delays count from the clock ports with this corner's
# clock arrivals. Time it with the block's timing model hermippe_1k.typ.lib.

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Link clock
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.2 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Hold scan_en high, so that the chains shift, the clock gates stay open and
# the reset synchronizers keep both domains released.
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads and drivers at every port
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Front end, south edge
set_input_delay -clock clk -max 4.892 [get_ports adc*]
set_input_delay -clock clk -min 1.286 [get_ports adc*]
set_output_delay -clock clk -max 2.514 [get_ports dac*]
set_output_delay -clock clk -min -1.492 [get_ports dac*]

# Stimulator
set_input_delay -clock clk -max 4.492 [get_ports stim*]
set_input_delay -clock clk -min 1.286 [get_ports stim*]

# Compression block, west edge
set_output_delay -clock clk -max 3.314 [get_ports corrected*]
set_output_delay -clock clk -min -1.492 [get_ports corrected*]

# Downlink command stream
set_input_delay -clock link_clk -max 25.495 [get_ports cmd*]
set_input_delay -clock link_clk -min 0.435 [get_ports cmd*]

# Both resets assert asynchronously and are released by their own reset_sync,
# so only the wire to the synchronizer is bounded and its hold check is dropped.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# The bridge carries clk and link_clk signals only into synchronizers or as
# held data that is read after the request has passed three stages, so each
# crossing is bounded to one core period without clock latency and its hold
# check is dropped.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# Scan chains on clk
set_input_delay -clock clk -max 9.492 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 1.286 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max 6.714 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min -1.492 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan chain on link_clk
set_input_delay -clock link_clk -max 8.495 [get_ports {scan_in[7]}]
set_input_delay -clock link_clk -min 0.435 [get_ports {scan_in[7]}]
set_output_delay -clock link_clk -max 7.565 [get_ports {scan_out[7]}]
set_output_delay -clock link_clk -min -0.495 [get_ports {scan_out[7]}]

# Clock the resets and propagate the clocks
# A reset with no clock leaves the model's check on its pin untimed, so each
# reset arrives with its own clock, and the bound above stays its limit.
# The clocks are propagated, so that the timer takes the block's clock
# latency from the models' clock tree arcs.
set_input_delay -clock clk 0.000 [get_ports rst_n]
set_input_delay -clock link_clk 0.000 [get_ports link_rst_n]
set_propagated_clock [all_clocks]
