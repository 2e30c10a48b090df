# Base layers of the ECO revision under its timing change
# The ECO revision's own frozen check starts at the released base and
# measures the patch's cells, so the timing change's base layers are held
# here against release 1.5's ECO revision. Its DEF in build/eco_guard is the
# released one once make released-eco-guard has passed. Run it with
# --only frozen.
include = ["signoff/hermippe.limits.toml", "signoff/hermippe.power.toml", "signoff/block.toml"]
name = "hermippe-eco-base-layers"
design = "designs/hermippe-eco.json"

[files]
synth = "build/eco/hermippe.synth.v"
def = "build/eco/hermippe.def"
gds = "build/eco/hermippe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[frozen]
start = "build/eco_guard/hermippe.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.6 changes only wires and vias of release 1.5's ECO revision, as if its base layers were on wafers"
