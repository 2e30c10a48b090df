# Power grid

source flow/settings.tcl
open_stage pins

# Join the supply pins of cells and macros to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the core grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's pins
# The Metal5 straps lie midway between two rails, so that the rails' via
# stacks up to TopMetal1 pass them. Each net needs a TopMetal1 strap in every
# 60 um street, hence the pitch. TopMetal2 is left to the chip, whose straps
# will cross the TopMetal1 pins.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Lay Metal5 straps across the Metal4 supply pins of each SRAM
# A strap pair every 10 um reaches both the periphery pins (about 39 um
# tall, at the pin edge) and the array pins, in R0 and in MX. The Metal5
# blockage keeps signals off the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} -obstructions Metal5
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid and check that every shape of each net is joined
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
exit
