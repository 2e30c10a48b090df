# Scan shift mode of the 125 MHz grade

# Bound the resets as in the functional mode
set core_period 8.0

source [file join [file dirname [info script]] scan_shift.sdc]
