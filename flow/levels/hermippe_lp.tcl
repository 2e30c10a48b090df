# Settings of the low-power level

# Leave the subtractor, d and the selected template to the repairs, since no
# ECO revision taps them
set hold_eco_taps 0

# Spread each lane's spare gates over its logic, for later metal-only changes
# anywhere in the lane
set spread_spares 1

# Time every stage at the kit's library, and the routed stages on sign-off's extraction
source flow/levels/hermippe_lp_basis.tcl

# Repair the routed design with margins over the residual against sign-off
# On release 1.6's routed base this basis followed sign-off within 0.013 ns
# in setup and 0.007 ns in hold in every path group, ports included.
set route_eco_setup_margin 0.015
set route_eco_hold_margin 0.03

# Stop the clock of every unit between frames at one gate beside the clock
# port, and hang the SRAM branches on the tree below it
set sleep_gate u_sleep_gate.u_cell
set sleep_clock core_clk
set macro_clock_root core_clk

# Mark the sleep gate and the always-on trunk in the layout picture, each in
# a colour of its own
set picture_mark_groups {sleep 0 trunk 2}
set picture_net_kinds {trunk}
set picture_labels {sleep {"sleep gate" white} trunk {"always-on trunk" cyan}}
