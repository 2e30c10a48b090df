# Timing basis of the one-macro derivative

# Take the low-power level's basis: the kit's library, sign-off's extraction
# on the routed stages and the fitted wire values on the global routes
source flow/levels/hermippe_lp_basis.tcl

# Forecast the wires that detailed routing gives the clock tree and the long late nets
# The router draws nets with little slack on Metal1 and Metal2 and spaces
# them, and the clock nets come out lighter than estimated, so the fitted
# values read the low-power level's lane 2 loop 0.547 ns below sign-off.
# The global-route stage reports with the wire capacitance of these nets
# scaled by the extracted over the estimated capacitance on that level, which
# make route-basis prints. Late means under late_slack ns of setup slack, and
# long from late_length um of guides.
set global_route_forecast {
    clock_scale 0.879
    late_scale 0.903
    late_slack 1.0
    late_length 200
}

# Take the procedures that pick, scale and read back the nets
source scripts/route_basis_wires.tcl
