include = ["signoff/hermippe_1k.limits.toml", "signoff/$power.toml", "signoff/$decks.toml", "signoff/block.toml"]
name = "hermippe-1k"
design = "designs/hermippe-1k.json"

# The feed points follow the derivative's own outline and grid
[vars]
power = "hermippe_1k.power"
decks = "main_rules"

[files]
synth = "build/hermippe_1k/base/hermippe_1k.synth.v"
def = "build/hermippe_1k/base/hermippe_1k.def"
gds = "build/hermippe_1k/base/hermippe_1k.gds"

# One 1024x64 template macro a lane
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Compare the committed views with the ones just built
[[rebuilt]]
committed = "views/hermippe_1k/hermippe_1k.lef"
built = "build/views/hermippe_1k/hermippe_1k.lef"

[[rebuilt]]
committed = "views/hermippe_1k/hermippe_1k.*.lib"
built = "build/views/hermippe_1k/hermippe_1k.*.lib"

[[rebuilt]]
committed = "views/hermippe_1k/hermippe_1k.*.sdc"
built = "build/views/hermippe_1k/hermippe_1k.*.sdc"

[[rebuilt]]
committed = "views/hermippe_1k/layout.sha256"
built = "build/views/hermippe_1k/layout.sha256"

[[rebuilt]]
committed = "views/hermippe_1k/timing.sha256"
built = "build/views/hermippe_1k/timing.sha256"

# Hold the outline, the pins and their order to the derivative's own frame,
# written at its RTL freeze
[frozen]
start = "signoff/hermippe_1k_frame.def"
keep = ["outline", "pins", "pin_order"]
reason = "the one-macro derivative's outline and pins are frozen at its RTL freeze, for the chip's floorplan"
