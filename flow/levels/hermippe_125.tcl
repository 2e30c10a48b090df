# Settings of the 125 MHz grade

# Leave the subtractor, d and the selected template to the repairs, since no
# ECO revision taps them
set hold_eco_taps 0

# Repair the routed design with a margin for sign-off's extraction
# Its maximum-RC wires loaded the weak drivers of the threshold mask nets
# about 8% more than the flow's, and the loop of lane 3 read 0.28 ns worse.
set route_eco_setup_margin 0.35

# Spread each lane's spare gates over its logic, for later metal-only changes
# anywhere in the lane
set spread_spares 1
