include = ["signoff/hermippe_lp.limits.toml", "signoff/$power.toml", "signoff/$decks.toml", "signoff/block.toml"]
name = "hermippe-lp"
design = "designs/hermippe-lp.json"

[vars]
power = "hermippe.power"
decks = "main_rules"

[files]
synth = "build/hermippe_lp/base/hermippe.synth.v"
def = "build/hermippe_lp/base/hermippe.def"
gds = "build/hermippe_lp/base/hermippe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Hold the outline, the pins and their order to release 1.0's
# The level is built from synthesis up, so its macros and cells may move.
[frozen]
start = "signoff/release_1_0_frame.def"
keep = ["outline", "pins", "pin_order"]
reason = "the low-power level drops into release 1.0's slot, with the same outline, pins and pin order"

# Compare the committed views with the ones just built
[[rebuilt]]
committed = "views/hermippe_lp/hermippe.lef"
built = "build/views/hermippe_lp/hermippe.lef"

[[rebuilt]]
committed = "views/hermippe_lp/hermippe.*.lib"
built = "build/views/hermippe_lp/hermippe.*.lib"

[[rebuilt]]
committed = "views/hermippe_lp/hermippe.*.sdc"
built = "build/views/hermippe_lp/hermippe.*.sdc"

[[rebuilt]]
committed = "views/hermippe_lp/layout.sha256"
built = "build/views/hermippe_lp/layout.sha256"

[[rebuilt]]
committed = "views/hermippe_lp/timing.sha256"
built = "build/views/hermippe_lp/timing.sha256"
