# Core clock settings

# Take the released 117.6 MHz clock unless a level's own SDC set it first.
# Resets and crossings are bounded to one core period.
if {![info exists core_period]} {set core_period 8.5}
if {![info exists core_setup_uncertainty]} {set core_setup_uncertainty 0.255}
