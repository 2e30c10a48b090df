include = ["signoff/hermippe_125.limits.toml", "signoff/$power.toml", "signoff/$decks.toml", "signoff/block.toml"]
name = "hermippe-125"
design = "designs/hermippe-125.json"

[vars]
power = "hermippe.power"
decks = "main_rules"

[files]
synth = "build/hermippe_125/base/hermippe.synth.v"
def = "build/hermippe_125/base/hermippe.def"
gds = "build/hermippe_125/base/hermippe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_125.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift_125.sdc"]

# Hold the outline, the pins and their order to release 1.0's
# The grade is built from synthesis up, so its macros and cells may move.
[frozen]
start = "signoff/release_1_0_frame.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 125 MHz grade drops into release 1.0's slot, with the same outline, pins and pin order"

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are,
# the layout's at the released layout's values and the timing views' apart.
[[rebuilt]]
committed = "views/hermippe_125/hermippe.lef"
built = "build/views/hermippe_125/hermippe.lef"

[[rebuilt]]
committed = "views/hermippe_125/hermippe.*.lib"
built = "build/views/hermippe_125/hermippe.*.lib"

[[rebuilt]]
committed = "views/hermippe_125/hermippe.*.sdc"
built = "build/views/hermippe_125/hermippe.*.sdc"

[[rebuilt]]
committed = "views/hermippe_125/layout.sha256"
built = "build/views/hermippe_125/layout.sha256"

[[rebuilt]]
committed = "views/hermippe_125/timing.sha256"
built = "build/views/hermippe_125/timing.sha256"
