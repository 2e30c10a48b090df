include = ["signoff/hermippe_2lane.limits.toml", "signoff/$power.toml", "signoff/$decks.toml", "signoff/block.toml"]
name = "hermippe-2lane"
design = "designs/hermippe-2lane.json"

# The feed points follow the derivative's own outline and grid
[vars]
power = "hermippe_2lane.power"
decks = "main_rules"

[files]
synth = "build/hermippe_2lane/base/hermippe_2lane.synth.v"
def = "build/hermippe_2lane/base/hermippe_2lane.def"
gds = "build/hermippe_2lane/base/hermippe_2lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are,
# the layout's at the released layout's values and the timing views' apart.
[[rebuilt]]
committed = "views/hermippe_2lane/hermippe_2lane.lef"
built = "build/views/hermippe_2lane/hermippe_2lane.lef"

[[rebuilt]]
committed = "views/hermippe_2lane/hermippe_2lane.*.lib"
built = "build/views/hermippe_2lane/hermippe_2lane.*.lib"

[[rebuilt]]
committed = "views/hermippe_2lane/hermippe_2lane.*.sdc"
built = "build/views/hermippe_2lane/hermippe_2lane.*.sdc"

[[rebuilt]]
committed = "views/hermippe_2lane/layout.sha256"
built = "build/views/hermippe_2lane/layout.sha256"

[[rebuilt]]
committed = "views/hermippe_2lane/timing.sha256"
built = "build/views/hermippe_2lane/timing.sha256"

# Hold the outline, the pins and their order to the derivative's own frame,
# written at its RTL freeze
[frozen]
start = "signoff/hermippe_2lane_frame.def"
keep = ["outline", "pins", "pin_order"]
reason = "the two-lane derivative's outline and pins are frozen at its RTL freeze, for the chip's floorplan"
