# Outlier guard revision
design = "designs/hermippe-eco.json"

# Compare the revision with the released base
# The base's DEF in build/views/base is the released one once its checksum
# equals the committed one (make released-base). The guard and its decoders
# take spare gates of the base where one of the same function is free, so no
# base cell moves. The four flip-flops of the threshold register join
# existing leaves of the register file's clock tree.
[frozen]
start = "build/views/base/hermippe.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_config.u_threshold*"]
reason = "the four flip-flops of the threshold register are new sinks of existing clock leaves"

# The patch may add or move at most 300 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are,
# the layout's at the released layout's values and the timing views' apart.
[[rebuilt]]
committed = "views/eco/hermippe.lef"
built = "build/views/eco/hermippe.lef"

[[rebuilt]]
committed = "views/eco/hermippe.*.lib"
built = "build/views/eco/hermippe.*.lib"

[[rebuilt]]
committed = "views/eco/hermippe.*.sdc"
built = "build/views/eco/hermippe.*.sdc"

[[rebuilt]]
committed = "views/eco/layout.sha256"
built = "build/views/eco/layout.sha256"

[[rebuilt]]
committed = "views/eco/timing.sha256"
built = "build/views/eco/timing.sha256"
