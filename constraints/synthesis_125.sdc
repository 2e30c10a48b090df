# Synthesis aim of the 125 MHz grade

# Map for a clock 1.5 ns under the grade's 8.0 ns
set core_period 6.5
set core_setup_uncertainty 0.24

source [file join [file dirname [info script]] func.sdc]

# Aim the template loop, from the P2 registers through the guard and the
# write-enable tree into the running templates, 0.5 ns under the rest
set_max_delay 6.0 -to [get_cells {lane[*].u_engine.templates*}]
