# Outlier guard revision
design = "designs/hermippe-eco.json"

# Compare the revision with the routed base
# The guard and its decoders take spare gates of the base where one of the
# same function is free, so no base cell moves. The four flip-flops of the
# threshold register join existing leaves of the register file's clock tree.
[frozen]
start = "build/base/hermippe.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_config.u_threshold*"]
reason = "the four flip-flops of the threshold register are new sinks of existing clock leaves"

# The patch may add or move at most 300 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
