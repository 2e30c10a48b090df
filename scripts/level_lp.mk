# Low-power level

# The level builds release 1.2's RTL with the sleep patch applied after its
# two patches, from synthesis up, in a build folder of its own. Any stage of
# the base flow runs on it as level-lp-STAGE.
LEVEL_LP := hermippe_lp
LEVEL_LP_DIR := $(BUILD)/$(LEVEL_LP)
LEVEL_LP_DESIGN := designs/hermippe-lp.json
LEVEL_LP_RTL := $(LEVEL_LP_DIR)/rtl/sleep_control.sv
LEVEL_LP_RTL_FILES = $(patsubst build/$(LEVEL_LP)/%,$(LEVEL_LP_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_LP_DESIGN)"))["files"]))'))

.PHONY: lp-rtl function-lp

# Patch a copy of the RTL with the guard, the guard-off change and the sleep scheme
lp-rtl: $(LEVEL_LP_RTL)

$(LEVEL_LP_RTL): eco/outlier_guard.patch eco/guard_off.patch eco/sleep.patch $(wildcard rtl/*)
	rm -rf $(LEVEL_LP_DIR)/rtl
	@mkdir -p $(LEVEL_LP_DIR)
	cp -r rtl $(LEVEL_LP_DIR)/rtl
	patch -p1 -d $(LEVEL_LP_DIR) < eco/outlier_guard.patch
	patch -p1 -d $(LEVEL_LP_DIR) < eco/guard_off.patch
	patch -p1 -d $(LEVEL_LP_DIR) < eco/sleep.patch

# Bench of the low-power level on its patched RTL
function-lp: lp-rtl
	signoff run signoff/$(LEVEL_LP).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/function_lp

# The level takes the base's constraints and synthesis aim, and its own
# layout settings
LEVEL_LP_SETTINGS := flow/levels/$(LEVEL_LP).tcl
LEVEL_LP_NETLIST := $(LEVEL_LP_DIR)/synth/$(DESIGN).v
LEVEL_LP_FILES = flow/post_layout.tcl flow/timing_match.tcl $(wildcard flow/levels/$(LEVEL_LP)_basis.tcl flow/levels/$(LEVEL_LP)_wire_rc.tcl)
LEVEL_LP_VARIABLES = BUILD=$(LEVEL_LP_DIR) SYNTH_DIR=$(LEVEL_LP_DIR)/synth \
	SYNTH_NETLIST=$(LEVEL_LP_NETLIST) NETLIST=$(LEVEL_LP_NETLIST) \
	RTL_FILES="$(LEVEL_LP_RTL_FILES)" RTL_INCLUDE=$(LEVEL_LP_DIR)/rtl \
	SYNTH_SDC=constraints/func.sdc SYNTH_AIM_PERIOD= \
	SDC=constraints/func.sdc LEVEL_SETTINGS=$(LEVEL_LP_SETTINGS) LEVEL_FILES="$(LEVEL_LP_FILES)" FINAL_STAGE=route_eco

level-lp-%: $(LEVEL_LP_RTL)
	$(MAKE) --no-print-directory $(LEVEL_LP_VARIABLES) $*

# The level's scripts outside the stages read the same settings
LEVEL_LP_ENVIRONMENT = BUILD=$(LEVEL_LP_DIR) LEVEL_SETTINGS=$(LEVEL_LP_SETTINGS) SDC=constraints/func.sdc

# Run the kit's extra DRC rules once on the level
extra-drc-lp:
	signoff run signoff/$(LEVEL_LP).toml -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_lp

# List the sleep gate and the always-on trunk of clk, which ends at the
# sleep gate, the port gates and the free flip-flops alone
LEVEL_LP_TRUNK := $(LEVEL_LP_DIR)/route_eco/trunk.txt
$(LEVEL_LP_TRUNK): $(LEVEL_LP_DIR)/route_eco/$(DESIGN).odb flow/levels/$(LEVEL_LP)_trunk.tcl $(LEVEL_LP_SETTINGS)
	$(LEVEL_LP_ENVIRONMENT) TRUNK_STAGE=route_eco TRUNK_LIST=$@ $(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_LP)_trunk.tcl 2>&1 | tail -1

# Show that the list refuses the routed base, whose clk reaches every unit
# The base's database is read as it stands, so that no base stage is rerun.
lp-trunk-selftest: flow/levels/$(LEVEL_LP)_trunk.tcl
	@test -f $(BUILD)/detail_route/$(DESIGN).odb || { echo "FAIL: no routed base in $(BUILD)/detail_route"; exit 1; }
	@mkdir -p $(LEVEL_LP_DIR)/trunk_selftest
	@if BUILD=$(BUILD) LEVEL_SETTINGS=$(LEVEL_LP_SETTINGS) SDC=constraints/func.sdc TRUNK_STAGE=detail_route \
			TRUNK_LIST=$(LEVEL_LP_DIR)/trunk_selftest/base.txt $(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_LP)_trunk.tcl \
			> $(LEVEL_LP_DIR)/trunk_selftest/base.log 2>&1; then \
		echo "FAIL: the trunk list passed the routed base"; exit 1; fi
	@grep -E "no sleep gate|the trunk of clk reaches" $(LEVEL_LP_DIR)/trunk_selftest/base.log || \
		{ tail -3 $(LEVEL_LP_DIR)/trunk_selftest/base.log; echo "FAIL: the trunk list did not name the fault"; exit 1; }
	@echo "PASS: the trunk list refuses the routed base"

# Draw the routed level with the sleep gate and the always-on trunk marked
doc/layout_lp.png: $(LEVEL_LP_DIR)/route_eco/$(DESIGN).odb $(LEVEL_LP_TRUNK) flow/picture.tcl $(LEVEL_LP_SETTINGS)
	BUILD=$(LEVEL_LP_DIR) STAGE=route_eco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(LEVEL_LP_TRUNK) \
		LEVEL_SETTINGS=$(LEVEL_LP_SETTINGS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

.PHONY: extra-drc-lp lp-trunk-selftest
