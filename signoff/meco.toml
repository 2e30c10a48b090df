# Guard off at k = 15, a metal-only change of the released ECO revision
design = "designs/hermippe-meco.json"

# Hold the base layers of release 1.5's ECO revision
# Its DEF in build/eco_guard is the released one once make released-eco-guard
# has passed. The ECO revision's timing change moves reader pins, and the
# guard-off change takes free spare gates and rewires them, so every cell
# keeps its master and place, fill included, and only wires and vias change.
[frozen]
start = "build/eco_guard/hermippe.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the metal-only level changes only wires and vias of release 1.5's ECO revision, as if its base layers were on wafers"

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are,
# the layout's at the released layout's values and the timing views' apart.
[[rebuilt]]
committed = "views/meco/hermippe.lef"
built = "build/views/meco/hermippe.lef"

[[rebuilt]]
committed = "views/meco/hermippe.*.lib"
built = "build/views/meco/hermippe.*.lib"

[[rebuilt]]
committed = "views/meco/hermippe.*.sdc"
built = "build/views/meco/hermippe.*.sdc"

[[rebuilt]]
committed = "views/meco/layout.sha256"
built = "build/views/meco/layout.sha256"

[[rebuilt]]
committed = "views/meco/timing.sha256"
built = "build/views/meco/timing.sha256"
