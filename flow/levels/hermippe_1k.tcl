# Settings of the one-macro derivative

# Name the design by its top, with one 1024x64 template SRAM and one 256x32 servo SRAM a lane
set design hermippe_1k
set macro_cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the 512x64's abstract as well, which no cell uses
# The floorplan stage measures the released template SRAM by name before it
# reads the level's plan, and stops on a master it cannot find.
lappend cell_lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Lay out the L around release 1.0's notch, with pins of its own
# The plan projects the routed cell area from the netlist.
set final_area {}
set floorplan_plan flow/levels/hermippe_1k_floorplan.tcl
set pin_table flow/levels/hermippe_1k_pins.txt

# Name each lane's one template SRAM for the placement's lane report
set store_macro_pattern u_store.u_sram.u_macro

# Leave the subtractor, d and the selected template to the repairs, since no
# ECO revision taps them
set hold_eco_taps 0

# Spread each lane's spare gates over its logic, for later metal-only changes
# anywhere in the lane
set spread_spares 1

# Time every stage at the kit's library, and the routed stages on sign-off's extraction
# The level's own correction of the global route's wire values replaces the
# low-power level's fit once it exists.
if {[file exists flow/levels/hermippe_1k_basis.tcl]} {
    source flow/levels/hermippe_1k_basis.tcl
} else {
    source flow/levels/hermippe_lp_basis.tcl
}

# Repair the routed design with margins over the residual against sign-off
set route_eco_setup_margin 0.015
set route_eco_hold_margin 0.03

# Repair the skew of clk over the registers as well, to 0.03 ns inside the limit of 0.425 ns
set route_eco_clock_plan flow/levels/hermippe_1k_skew.tcl
set clock_skew_aim 0.395

# Stop the clock of every unit between frames at one gate beside the clock
# port, and hang the SRAM branches on the tree below it
set sleep_gate u_sleep_gate.u_cell
set sleep_clock core_clk
set macro_clock_root core_clk

# Build the always-on trunk for power, as one delay line and a star
set trunk_plan flow/levels/hermippe_1k_tree.tcl

# Mark the sleep gate, the always-on trunk and each lane's column in the layout picture
set picture_mark_groups {sleep 0 trunk 2 lane0 4 lane1 5 lane2 6 lane3 7}
set picture_net_kinds {trunk}
set picture_labels {
    sleep {"sleep gate" white} trunk {"always-on trunk" cyan}
    lane0 {"lane 0" yellow} lane1 {"lane 1" yellow} lane2 {"lane 2" yellow} lane3 {"lane 3" yellow}
}
