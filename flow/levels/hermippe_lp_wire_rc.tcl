# Global-route wire values of the low-power level
# Written by scripts/wire_calibration.py from release 1.6's routed base; refresh with make lp-wire-values

# Resistance in kohm and capacitance in pF per um of each layer, fitted at the typical corner
set wire_layer_values {
    Metal1 {0.000328588 0.000150537}
    Metal2 {0.000600802 0.000148376}
    Metal3 {0.000790604 0.000153941}
    Metal4 {0.000554029 0.000124541}
    Metal5 {0.000543012 0.000131245}
}

# Resistance in kohm of each cut
set wire_cut_values {
    Via1 0.0239433
    Via2 0.00875979
    Via3 0.0125468
    Via4 0.0115085
}
