# 125 MHz grade

# The level builds release 1.2's RTL from synthesis up, in a build folder of
# its own, with its own constraints, synthesis aim and layout settings. Any
# stage of the base flow runs on it as level-125-STAGE.
LEVEL_125 := hermippe_125
LEVEL_125_DIR := $(BUILD)/$(LEVEL_125)
LEVEL_125_SETTINGS := flow/levels/$(LEVEL_125).tcl
LEVEL_125_CONSTRAINTS := $(wildcard constraints/*_125.sdc)
LEVEL_125_NETLIST := $(LEVEL_125_DIR)/synth/$(DESIGN).v
LEVEL_125_VARIABLES = BUILD=$(LEVEL_125_DIR) SYNTH_DIR=$(LEVEL_125_DIR)/synth \
	SYNTH_NETLIST=$(LEVEL_125_NETLIST) NETLIST=$(LEVEL_125_NETLIST) \
	RTL_FILES="$(MECO_RTL_FILES)" RTL_INCLUDE=$(MECO_DIR)/rtl \
	SYNTH_SDC=constraints/synthesis_125.sdc SYNTH_AIM_PERIOD=sdc \
	SDC=constraints/func_125.sdc LEVEL_SETTINGS=$(LEVEL_125_SETTINGS) FINAL_STAGE=route_eco \
	CONSTRAINTS="$(CONSTRAINTS) $(LEVEL_125_CONSTRAINTS)"

level-125-%: $(MECO_DIR)/rtl/outlier_guard.sv
	$(MAKE) --no-print-directory $(LEVEL_125_VARIABLES) $*

# Report the worst slack of each path group that comes within 0.6 ns of
# failing: the released levels at their own 8.5 ns and cut to 8.0 ns, and
# the level's placed and routed stages
GROUP_DIR := $(LEVEL_125_DIR)/groups
GROUP_REPORTS := base-8.5 base-8.0 eco-8.5 eco-8.0 meco-8.5 meco-8.0 \
	$(LEVEL_125)-detail_place $(LEVEL_125)-detail_route $(LEVEL_125)-route_eco
path-groups: $(addprefix $(GROUP_DIR)/,$(addsuffix .rpt,$(GROUP_REPORTS)))
	@for report in $^; do echo "== $$report"; sed -n '4,$$p' $$report | cut -c1-120; done

$(GROUP_DIR)/base-%.rpt: GROUP_LAYOUT = $(BUILD)/detail_route/$(DESIGN).odb
$(GROUP_DIR)/eco-%.rpt: GROUP_LAYOUT = $(ECO_DIR)/$(DESIGN).odb
$(GROUP_DIR)/meco-%.rpt: GROUP_LAYOUT = $(MECO_DIR)/$(DESIGN).odb
$(GROUP_DIR)/$(LEVEL_125)-%.rpt: GROUP_LAYOUT = $(LEVEL_125_DIR)/$(patsubst $(LEVEL_125)-%,%,$*)/$(DESIGN).odb
$(GROUP_DIR)/%-8.5.rpt: GROUP_SDC = constraints/func.sdc
$(GROUP_DIR)/%-8.0.rpt $(GROUP_DIR)/$(LEVEL_125)-%.rpt: GROUP_SDC = constraints/func_125.sdc
$(GROUP_DIR)/$(LEVEL_125)-detail_place.rpt: GROUP_OPTIONS = GROUP_PLACED=1

.SECONDEXPANSION:
$(GROUP_DIR)/%.rpt: $$(GROUP_LAYOUT) scripts/path_groups.tcl $(CONSTRAINTS) $(LEVEL_125_CONSTRAINTS)
	@mkdir -p $(@D)
	$(GROUP_OPTIONS) GROUP_DATABASE=$(GROUP_LAYOUT) GROUP_REPORT=$@ SDC=$(GROUP_SDC) \
		$(PNR) $(PNR_OPTIONS) scripts/path_groups.tcl 2>&1 | tail -1

.PHONY: path-groups
