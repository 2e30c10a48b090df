# Outlier guard revision
design = "designs/hermippe-eco.json"

# Compare the revision with the routed base
[frozen]
start = "build/base/hermippe.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_config.outlier_threshold*"]
reason = "the four flip-flops of the threshold register join existing leaves of the register file as new sinks"

# The patch may add or move at most 300 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
