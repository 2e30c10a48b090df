# Functional mode

source [file join [file dirname [info script]] clocks.tcl]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Link clock
create_clock -name link_clk -period 50.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Hold scan_en low, so that the reset synchronizers drive the resets and the
# clock gates follow their enables as in operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Scan chains on clk. Nothing drives or samples the scan ports in this mode,
# so a budget of 1 ns keeps their paths timed without taking time from the
# chains' last flip-flops, which also serve the function.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 1.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 1.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# Scan chain on link_clk
set_input_delay {*}$link_edge -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_edge -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[7]}]
