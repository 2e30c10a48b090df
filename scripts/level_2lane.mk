# Two-lane derivative

# The derivative builds from synthesis up in a build folder of its own, with
# its own top, RTL list, synthesis aim, floorplan, pins and layout settings.
# Any stage of the base flow runs on it as level-2lane-STAGE. Its files are
# named after its top, hermippe_2lane.
LEVEL_2LANE := hermippe_2lane
LEVEL_2LANE_DIR := $(BUILD)/$(LEVEL_2LANE)
LEVEL_2LANE_DESIGN := designs/hermippe-2lane.json
LEVEL_2LANE_SETTINGS := flow/levels/$(LEVEL_2LANE).tcl
LEVEL_2LANE_PLAN := flow/levels/$(LEVEL_2LANE)_floorplan.tcl
LEVEL_2LANE_PINS := flow/levels/$(LEVEL_2LANE)_pins.txt
LEVEL_2LANE_CONSTRAINTS := $(wildcard constraints/*_2lane.sdc)
LEVEL_2LANE_NETLIST := $(LEVEL_2LANE_DIR)/synth/$(LEVEL_2LANE).v
LEVEL_2LANE_RTL_FILES = $(patsubst build/meco/%,$(MECO_DIR)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(LEVEL_2LANE_DESIGN)"))["files"]))'))
LEVEL_2LANE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LEVEL_2LANE_ALL_CONSTRAINTS = $(filter-out %_2lane.sdc,$(CONSTRAINTS)) $(LEVEL_2LANE_CONSTRAINTS)

# The subtractor is built alone into the level's folder. The floorplan and
# pin stages also restart on the level's plan and pin table.
LEVEL_2LANE_VARIABLES = DESIGN=$(LEVEL_2LANE) SYNTH_TOP=$(LEVEL_2LANE) BUILD=$(LEVEL_2LANE_DIR) \
	SYNTH_DIR=$(LEVEL_2LANE_DIR)/synth SYNTH_PART_DIR=$(LEVEL_2LANE_DIR)/synth/parts \
	SYNTH_NETLIST=$(LEVEL_2LANE_NETLIST) NETLIST=$(LEVEL_2LANE_NETLIST) \
	RTL_FILES="$(LEVEL_2LANE_RTL_FILES)" RTL_INCLUDE="rtl/two_lane $(MECO_DIR)/rtl" \
	SYNTH_SDC=constraints/synthesis_2lane.sdc SYNTH_AIM_PERIOD=sdc SDC=constraints/func.sdc \
	LEVEL_SETTINGS=$(LEVEL_2LANE_SETTINGS) LEVEL_FILES=flow/timing_match.tcl FINAL_STAGE=route_eco \
	MACROS="$(LEVEL_2LANE_MACROS)" \
	CONSTRAINTS="$(LEVEL_2LANE_ALL_CONSTRAINTS)" \
	floorplan_inputs="$(LEVEL_2LANE_NETLIST) $(LEVEL_2LANE_ALL_CONSTRAINTS) $(LEVEL_2LANE_PLAN)" \
	pins_inputs="$(LEVEL_2LANE_DIR)/scan_swap/$(LEVEL_2LANE).odb $(LEVEL_2LANE_PINS)"

level-2lane-%: $(MECO_DIR)/rtl/outlier_guard.sv
	$(MAKE) --no-print-directory $(LEVEL_2LANE_VARIABLES) $*

# Write the files that sign-off reads into the level's base folder
2lane-files: level-2lane-base

# The level's scripts outside the stages read the same settings
LEVEL_2LANE_ENVIRONMENT = BUILD=$(LEVEL_2LANE_DIR) LEVEL_SETTINGS=$(LEVEL_2LANE_SETTINGS) SDC=constraints/func.sdc

# Write the pin table from the floorplan's outline, or check the committed one against it
2lane-pin-table: level-2lane-floorplan
	$(LEVEL_2LANE_ENVIRONMENT) PIN_TABLE=$(LEVEL_2LANE_PINS) \
		$(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_2LANE)_pins.tcl 2>&1 | tail -2

2lane-pin-table-check: level-2lane-floorplan
	$(LEVEL_2LANE_ENVIRONMENT) PIN_TABLE=$(LEVEL_2LANE_DIR)/floorplan/pins.txt \
		$(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_2LANE)_pins.tcl 2>&1 | tail -2
	@diff $(LEVEL_2LANE_PINS) $(LEVEL_2LANE_DIR)/floorplan/pins.txt > $(LEVEL_2LANE_DIR)/floorplan/pins.diff || \
		{ head -20 $(LEVEL_2LANE_DIR)/floorplan/pins.diff; echo "FAIL: $(LEVEL_2LANE_PINS) does not follow the floorplan"; exit 1; }
	@echo "PASS: $(LEVEL_2LANE_PINS) follows the floorplan ($$(grep -vc '^#' $(LEVEL_2LANE_PINS)) pins)"

# Refresh the committed feed points from the level's grid, which the pdn
# stage lays and no later stage changes
LEVEL_2LANE_POWER_STAGE ?= detail_route
2lane-power-sources: $(LEVEL_2LANE_DIR)/$(LEVEL_2LANE_POWER_STAGE)/$(LEVEL_2LANE).odb scripts/power_sources.tcl
	$(LEVEL_2LANE_ENVIRONMENT) POWER_STAGE=$(LEVEL_2LANE_POWER_STAGE) CHIP_STRAP_PITCH=100 \
		POWER_SOURCES=signoff/$(LEVEL_2LANE).power.toml $(PNR) $(PNR_OPTIONS) scripts/power_sources.tcl 2>&1 | tail -1

# Report the worst slack of every path group at the slow corner on the
# placed and routed stages
LEVEL_2LANE_GROUP_DIR := $(LEVEL_2LANE_DIR)/groups
LEVEL_2LANE_GROUP_WINDOW ?= 8.5
2lane-path-groups: $(LEVEL_2LANE_GROUP_DIR)/detail_place.rpt
	@sed -n '4,$$p' $< | cut -c1-120

$(LEVEL_2LANE_GROUP_DIR)/detail_place.rpt: GROUP_OPTIONS = GROUP_PLACED=1
$(LEVEL_2LANE_GROUP_DIR)/%.rpt: $(LEVEL_2LANE_DIR)/%/$(LEVEL_2LANE).odb scripts/path_groups.tcl $(LEVEL_2LANE_SETTINGS)
	@mkdir -p $(@D)
	$(LEVEL_2LANE_ENVIRONMENT) $(GROUP_OPTIONS) GROUP_WINDOW=$(LEVEL_2LANE_GROUP_WINDOW) GROUP_DATABASE=$< \
		GROUP_REPORT=$@ $(PNR) $(PNR_OPTIONS) scripts/path_groups.tcl 2>&1 | tail -1

# Count the global route's overflow on the placed design, over the whole L
# and over the south-west block below the west column
2lane-congestion: level-2lane-congestion
	$(LEVEL_2LANE_ENVIRONMENT) $(PNR) $(PNR_OPTIONS) flow/levels/$(LEVEL_2LANE)_congestion.tcl 2>&1 | tail -6

# Hold the flow's routed slack of every path group within 0.05 ns of the
# same groups at the flow platform's library revision 0.1.3, which the
# level's flow times with
# Sign-off reads the kit's revision 0.1.4, which moves a group by up to
# 0.34 ns, so the session at 0.1.4 is compared too and must fail.
LEVEL_2LANE_CORRELATION = $(PLATFORM_REVISION_DIR)/$(LEVEL_2LANE)
level_2lane_correlation = python3 scripts/flow_vs_signoff.py $(LEVEL_2LANE_GROUP_DIR)/route_eco.rpt \
	--facts $(LEVEL_2LANE_CORRELATION)/$(1).func.slow/endpoints.tsv --revision $(2) --tolerance 0.05
2lane-correlation: LEVEL_2LANE_GROUP_WINDOW = 3.0
2lane-correlation: $(LEVEL_2LANE_GROUP_DIR)/route_eco.rpt
	$(MAKE) --no-print-directory $(LEVEL_2LANE_CORRELATION)/signoff.func.slow/facts.tsv
	$(call level_2lane_correlation,platform,0.1.3)
	@echo "Comparing the flow with the same groups at 0.1.4"
	@if $(call level_2lane_correlation,signoff,0.1.4) > $(LEVEL_2LANE_CORRELATION)/correlation_0_1_4.log; then \
		echo "FAIL: the figures at 0.1.4 pass the correlation"; exit 1; fi
	@grep -E "^FAIL: a group differs by" $(LEVEL_2LANE_CORRELATION)/correlation_0_1_4.log || \
		{ tail -3 $(LEVEL_2LANE_CORRELATION)/correlation_0_1_4.log; echo "FAIL: the figures at 0.1.4 are not refused on a group"; exit 1; }
	@echo "PASS: the flow follows revision 0.1.3 and is refused at 0.1.4"

.PHONY: 2lane-correlation 2lane-files 2lane-pin-table 2lane-pin-table-check 2lane-power-sources 2lane-path-groups 2lane-congestion
