include = ["signoff/hermippe.limits.toml", "signoff/$power.toml", "signoff/$variant.toml", "signoff/$decks.toml",
    "signoff/block.toml"]
name = "hermippe-$variant"

[vars]
variant = "base"
power = "hermippe.power"
decks = "main_rules"

[files]
synth = "build/$variant/hermippe.synth.v"
def = "build/$variant/hermippe.def"
gds = "build/$variant/hermippe.gds"

# Power on the workload, release 1.1's target for both revisions
[[goal]]
figure = "power_mw"
max = 4.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
