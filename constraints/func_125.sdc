# Functional mode of the 125 MHz grade

# Core clock at 8.0 ns with 3% setup uncertainty
set core_period 8.0
set core_setup_uncertainty 0.24

source [file join [file dirname [info script]] func.sdc]
