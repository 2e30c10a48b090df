# Base revision
design = "design.json"

# Hold the outline and every pin to release 1.0's
# The frame holds the die, the rows, the macros and the pins of the
# released base's DEF, so that placement compares the macros alone.
[frozen]
start = "signoff/release_1_0_frame.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the RTL and the layout inside the outline, and keeps the outline, the pins and their order"

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are,
# the layout's at the released layout's values and the timing views' apart.
[[rebuilt]]
committed = "views/base/hermippe.lef"
built = "build/views/base/hermippe.lef"

[[rebuilt]]
committed = "views/base/hermippe.*.lib"
built = "build/views/base/hermippe.*.lib"

[[rebuilt]]
committed = "views/base/hermippe.*.sdc"
built = "build/views/base/hermippe.*.sdc"

[[rebuilt]]
committed = "views/base/layout.sha256"
built = "build/views/base/layout.sha256"

[[rebuilt]]
committed = "views/base/timing.sha256"
built = "build/views/base/timing.sha256"
