# One-macro derivative

# The level is the low-power RTL with each lane's two template macros
# replaced by one 1024x64 macro, written by a fourth patch into a build
# folder of its own. Its files are named after its top, hermippe_1k.
LEVEL_1K := hermippe_1k
LEVEL_1K_DIR := $(BUILD)/$(LEVEL_1K)
LEVEL_1K_DESIGN := designs/hermippe-1k.json
LEVEL_1K_RTL := $(LEVEL_1K_DIR)/rtl/sram_1024x64.sv
LEVEL_1K_RTL_FILES = $(patsubst build/$(LEVEL_1K)/%,$(LEVEL_1K_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_1K_DESIGN)"))["files"]))'))

.PHONY: 1k-rtl function-1k

# Patch a copy of the RTL with the low-power level's three patches, then
# with the one-macro store
1k-rtl: $(LEVEL_1K_RTL)

$(LEVEL_1K_RTL): eco/outlier_guard.patch eco/guard_off.patch eco/sleep.patch eco/one_macro.patch $(wildcard rtl/*)
	rm -rf $(LEVEL_1K_DIR)/rtl
	@mkdir -p $(LEVEL_1K_DIR)
	cp -r rtl $(LEVEL_1K_DIR)/rtl
	patch -p1 -d $(LEVEL_1K_DIR) < eco/outlier_guard.patch
	patch -p1 -d $(LEVEL_1K_DIR) < eco/guard_off.patch
	patch -p1 -d $(LEVEL_1K_DIR) < eco/sleep.patch
	patch -p1 -d $(LEVEL_1K_DIR) < eco/one_macro.patch

# Bench of the level on its patched RTL, with the derived testbench
function-1k: 1k-rtl 1k-bench
	signoff run signoff/$(LEVEL_1K).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/function_1k

# The level takes the low-power level's constraints and synthesis aim, and
# its own floorplan, pins, tree and layout settings. Any stage of the base
# flow runs on it as level-1k-STAGE. The floorplan and pin stages also
# restart on the level's plan and pin table.
LEVEL_1K_SETTINGS := flow/levels/$(LEVEL_1K).tcl
LEVEL_1K_PLAN := flow/levels/$(LEVEL_1K)_floorplan.tcl
LEVEL_1K_PINS := flow/levels/$(LEVEL_1K)_pins.txt
LEVEL_1K_NETLIST := $(LEVEL_1K_DIR)/synth/$(LEVEL_1K).v
LEVEL_1K_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LEVEL_1K_FILES = flow/post_layout.tcl flow/timing_match.tcl flow/levels/$(LEVEL_LP)_basis.tcl \
	flow/levels/$(LEVEL_LP)_wire_rc.tcl flow/levels/$(LEVEL_1K)_tree.tcl flow/levels/$(LEVEL_1K)_skew.tcl scripts/route_basis_wires.tcl \
	$(wildcard flow/levels/$(LEVEL_1K)_basis.tcl flow/levels/$(LEVEL_1K)_wire_rc.tcl)
LEVEL_1K_VARIABLES = DESIGN=$(LEVEL_1K) SYNTH_TOP=$(LEVEL_1K) BUILD=$(LEVEL_1K_DIR) SYNTH_DIR=$(LEVEL_1K_DIR)/synth \
	SYNTH_NETLIST=$(LEVEL_1K_NETLIST) NETLIST=$(LEVEL_1K_NETLIST) SYNTH_MACROS="$(LEVEL_1K_MACROS)" \
	RTL_FILES="$(LEVEL_1K_RTL_FILES)" RTL_INCLUDE=$(LEVEL_1K_DIR)/rtl \
	SYNTH_SDC=constraints/func.sdc SYNTH_AIM_PERIOD= SDC=constraints/func.sdc \
	LEVEL_SETTINGS=$(LEVEL_1K_SETTINGS) LEVEL_FILES="$(LEVEL_1K_FILES)" FINAL_STAGE=route_eco \
	MACROS="$(LEVEL_1K_MACROS)" \
	floorplan_inputs="$(LEVEL_1K_NETLIST) $(CONSTRAINTS) $(LEVEL_1K_PLAN)" \
	pins_inputs="$(LEVEL_1K_DIR)/scan_swap/$(LEVEL_1K).odb $(LEVEL_1K_PINS)"

level-1k-%: $(LEVEL_1K_RTL)
	$(MAKE) --no-print-directory $(LEVEL_1K_VARIABLES) $*

# The level's scripts outside the stages read the same settings
LEVEL_1K_ENVIRONMENT = BUILD=$(LEVEL_1K_DIR) LEVEL_SETTINGS=$(LEVEL_1K_SETTINGS) SDC=constraints/func.sdc

# Write the pin table from the floorplan's outline, or check the committed one against it
1k-pin-table: level-1k-floorplan
	$(LEVEL_1K_ENVIRONMENT) PIN_TABLE=$(LEVEL_1K_PINS) \
		$(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_1K)_pins.tcl 2>&1 | tail -2

1k-pin-table-check: level-1k-floorplan
	$(LEVEL_1K_ENVIRONMENT) PIN_TABLE=$(LEVEL_1K_DIR)/floorplan/pins.txt \
		$(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_1K)_pins.tcl 2>&1 | tail -2
	@test -s $(LEVEL_1K_DIR)/floorplan/pins.txt || { echo "FAIL: no pin table from the floorplan"; exit 1; }
	@diff $(LEVEL_1K_PINS) $(LEVEL_1K_DIR)/floorplan/pins.txt > $(LEVEL_1K_DIR)/floorplan/pins.diff || \
		{ head -20 $(LEVEL_1K_DIR)/floorplan/pins.diff; echo "FAIL: $(LEVEL_1K_PINS) does not follow the floorplan"; exit 1; }
	@echo "PASS: $(LEVEL_1K_PINS) follows the floorplan ($$(grep -vc '^#' $(LEVEL_1K_PINS)) pins)"

.PHONY: 1k-pin-table 1k-pin-table-check

# Report each lane's loop beside its template and servo reads at any stage
1k-lanes-%: $(LEVEL_1K_DIR)/%/$(LEVEL_1K).odb flow/levels/$(LEVEL_1K)_lanes.tcl
	$(LEVEL_1K_ENVIRONMENT) LANES_STAGE=$* LANES_REPORT=$(LEVEL_1K_DIR)/$*/lanes.txt \
		$(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_1K)_lanes.tcl > $(LEVEL_1K_DIR)/$*/lanes.log 2>&1 || \
		{ tail -5 $(LEVEL_1K_DIR)/$*/lanes.log; echo "FAIL: no lane report of $*"; exit 1; }
	@cat $(LEVEL_1K_DIR)/$*/lanes.txt

# Refresh the committed feed points from the level's grid, which the pdn
# stage lays and no later stage changes
LEVEL_1K_POWER_STAGE ?= route_eco
1k-power-sources: $(LEVEL_1K_DIR)/$(LEVEL_1K_POWER_STAGE)/$(LEVEL_1K).odb scripts/power_sources.tcl
	$(LEVEL_1K_ENVIRONMENT) POWER_STAGE=$(LEVEL_1K_POWER_STAGE) CHIP_STRAP_PITCH=100 \
		POWER_SOURCES=signoff/$(LEVEL_1K).power.toml $(PNR) $(PNR_OPTIONS) scripts/power_sources.tcl 2>&1 | tail -1

# Run the kit's extra DRC rules once on the level
extra-drc-1k:
	signoff run signoff/$(LEVEL_1K).toml -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_1k

# List the sleep gate, the always-on trunk of clk, which ends at the sleep
# gate, the port gates and the free flip-flops alone, and each lane's SRAMs
LEVEL_1K_TRUNK := $(LEVEL_1K_DIR)/route_eco/trunk.txt
$(LEVEL_1K_TRUNK): $(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K).odb flow/levels/$(LEVEL_1K)_trunk.tcl $(LEVEL_1K_SETTINGS)
	$(LEVEL_1K_ENVIRONMENT) TRUNK_STAGE=route_eco TRUNK_LIST=$@ $(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_1K)_trunk.tcl 2>&1 | tail -1

1k-trunk: $(LEVEL_1K_TRUNK)

# Show that the list refuses the routed base, whose clk reaches every unit
# The base's database is read as it stands, so that no base stage is rerun.
1k-trunk-selftest: flow/levels/$(LEVEL_1K)_trunk.tcl
	@test -f $(BUILD)/detail_route/$(DESIGN).odb || { echo "FAIL: no routed base in $(BUILD)/detail_route"; exit 1; }
	@mkdir -p $(LEVEL_1K_DIR)/trunk_selftest
	@if BUILD=$(BUILD) LEVEL_SETTINGS=$(LEVEL_1K_SETTINGS) SDC=constraints/func.sdc TRUNK_STAGE=detail_route TRUNK_DESIGN=$(DESIGN) \
			TRUNK_LIST=$(LEVEL_1K_DIR)/trunk_selftest/base.txt $(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_1K)_trunk.tcl \
			> $(LEVEL_1K_DIR)/trunk_selftest/base.log 2>&1; then \
		echo "FAIL: the trunk list passed the routed base"; exit 1; fi
	@grep -E "no sleep gate|the trunk of clk reaches" $(LEVEL_1K_DIR)/trunk_selftest/base.log || \
		{ tail -3 $(LEVEL_1K_DIR)/trunk_selftest/base.log; echo "FAIL: the trunk list did not name the fault"; exit 1; }
	@echo "PASS: the trunk list refuses the routed base"

# Draw the routed level with the lanes' columns, the sleep gate and the always-on trunk marked
doc/layout_1k.png: $(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K).odb $(LEVEL_1K_TRUNK) flow/picture.tcl $(LEVEL_1K_SETTINGS)
	BUILD=$(LEVEL_1K_DIR) STAGE=route_eco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(LEVEL_1K_TRUNK) \
		LEVEL_SETTINGS=$(LEVEL_1K_SETTINGS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

.PHONY: 1k-power-sources extra-drc-1k 1k-trunk 1k-trunk-selftest

# Write the frame that sign-off's frozen check holds, from the routed DEF at
# the RTL freeze: LEVEL_1K_FREEZE names the RTL commit and the run
LEVEL_1K_FREEZE ?= RTL of commit 90f93eb, layout of run r126
1k-frame: $(LEVEL_1K_DIR)/base/$(LEVEL_1K).def scripts/def_frame.py
	python3 scripts/def_frame.py $< --output signoff/$(LEVEL_1K)_frame.def \
		--source "the one-macro derivative's routed DEF at its RTL freeze ($(LEVEL_1K_FREEZE))"
	@head -1 signoff/$(LEVEL_1K)_frame.def

.PHONY: 1k-frame

# Hold the routed level to the project's own checks: the scan shift and the
# four-state reset on the level's own tops, the clock tree on the routed
# wires as sign-off extracts them, the floorplan, the arrival of d, and the
# always-on trunk with its self-test
LEVEL_1K_FINAL = $(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K)
.PHONY: level-1k-final-checks
level-1k-final-checks: $(LEVEL_1K_RTL)
	$(MAKE) --no-print-directory own-checks-1k ONE_K_STAGE=route_eco
	$(MAKE) --no-print-directory $(LEVEL_1K_VARIABLES) check-clock check-clock-selftest CHECK_DATABASE=$(LEVEL_1K_FINAL).odb \
		CLOCK_SPEF=$(LEVEL_1K_FINAL).slow.spef
	$(MAKE) --no-print-directory $(LEVEL_1K_VARIABLES) check-layout LAYOUT_STAGE=route_eco
	$(MAKE) --no-print-directory $(LEVEL_1K_VARIABLES) check-error-arrival check-error-arrival-selftest ERROR_STAGE=route_eco
	$(MAKE) --no-print-directory 1k-trunk 1k-trunk-selftest
	@echo "level-1k-final-checks: all checks passed on route_eco"
