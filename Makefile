# Hermippe-ASE build

include tools/tools.mk
include scripts/checks.mk
include scripts/checks_2lane.mk
include scripts/views_check.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := hermippe
BUILD ?= build
THREADS := 4
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
LEVEL_SETTINGS ?=
OPENROAD ?= openroad
LEVEL_FILES ?=
export BUILD THREADS NETLIST SDC LEVEL_SETTINGS OPENROAD

LAYOUT_STAGES := floorplan scan_swap pins pdn global_place scan_stitch detail_place
ROUTE_STAGES := cts global_route detail_route
CONSTRAINTS ?= $(filter-out %_125.sdc %_2lane.sdc,$(wildcard constraints/*.sdc constraints/*.tcl))

.PHONY: all synth layout $(LAYOUT_STAGES) $(ROUTE_STAGES) route gds signoff picture congestion check-layout \
	check-layout-selftest clean-layout FORCE

all: layout

# Write a checksum file of some inputs, touched only when a checksum changes,
# so that a stage restarts on changed content and never on a date alone
define checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@D) changed"; fi
endef

# Synthesize
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_PART_NETLISTS) $(CONSTRAINTS) design.json
	$(call checksum,$(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_PART_NETLISTS) $(CONSTRAINTS) design.json)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_PART_NETLISTS)
	$(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_LOG)

# Run each layout stage from the database of the one before
# The last routed stage is detailed routing, or a level's timing ECO after it
FINAL_STAGE ?= detail_route
floorplan_inputs := $(NETLIST) $(CONSTRAINTS)
scan_swap_inputs := $(BUILD)/floorplan/$(DESIGN).odb
pins_inputs := $(BUILD)/scan_swap/$(DESIGN).odb
pdn_inputs := $(BUILD)/pins/$(DESIGN).odb
global_place_inputs := $(BUILD)/pdn/$(DESIGN).odb
scan_stitch_inputs := $(BUILD)/global_place/$(DESIGN).odb
detail_place_inputs := $(BUILD)/scan_stitch/$(DESIGN).odb
cts_inputs := $(BUILD)/detail_place/$(DESIGN).odb flow/reports.tcl
global_route_inputs := $(BUILD)/cts/$(DESIGN).odb flow/reports.tcl
detail_route_inputs := $(BUILD)/global_route/$(DESIGN).odb flow/reports.tcl
route_eco_inputs := $(BUILD)/detail_route/$(DESIGN).odb flow/reports.tcl flow/eco_common.tcl

define layout_stage
$(1): $(BUILD)/$(1)/$(DESIGN).odb

$(BUILD)/$(1)/inputs.sha256: FORCE flow/settings.tcl $(LEVEL_SETTINGS) $(LEVEL_FILES) flow/$(1).tcl $$($(1)_inputs)
	$$(call checksum,flow/settings.tcl $(LEVEL_SETTINGS) $(LEVEL_FILES) flow/$(1).tcl $$($(1)_inputs))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "Running $(1)"
	$$(PNR) $$(PNR_OPTIONS) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
endef
$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES) route_eco,$(eval $(call layout_stage,$(stage))))

layout: detail_place picture

# Draw the placed design
picture: $(BUILD)/detail_place/$(DESIGN).png

$(BUILD)/detail_place/$(DESIGN).png: $(BUILD)/detail_place/$(DESIGN).odb flow/picture.tcl
	STAGE=detail_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# Estimate global routes on the placed design, for a report only
congestion: $(BUILD)/detail_place/$(DESIGN).odb
	$(PNR) $(PNR_OPTIONS) flow/congestion.tcl 2>&1 | tee $(BUILD)/detail_place/congestion.log

# Check the placed design against the floorplan and scan targets
LAYOUT_STAGE ?= detail_place
check-layout: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	LAYOUT_DEF=$(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def $(PNR) $(PNR_OPTIONS) scripts/check_layout.tcl

# Show that the check rejects a placed design with one macro turned R180
check-layout-selftest: $(BUILD)/detail_place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_layout
	awk '!done && /RM_IHPSG13_1P_512x64_c2_bm_bist/ && / FS ;$$/ {sub(/ FS ;$$/, " S ;"); done = 1} {print}' \
		$(BUILD)/detail_place/$(DESIGN).def > $(BUILD)/check_layout/turned_macro.def
	@if LAYOUT_DEF=$(BUILD)/check_layout/turned_macro.def $(PNR) $(PNR_OPTIONS) scripts/check_layout.tcl \
			> $(BUILD)/check_layout/turned_macro.log 2>&1; then \
		echo "FAIL: the check passed a macro turned R180"; exit 1; \
	fi
	@grep -q "^FAIL orientation" $(BUILD)/check_layout/turned_macro.log || \
		{ echo "FAIL: the check did not name the turned macro"; tail -20 $(BUILD)/check_layout/turned_macro.log; exit 1; }
	@grep "^FAIL" $(BUILD)/check_layout/turned_macro.log
	@echo "PASS: the check rejects a macro turned R180"

clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(LAYOUT_STAGES) $(ROUTE_STAGES) gds base views check_layout)

# Route the placed design, and print each stage's summary line
route: $(BUILD)/detail_route/$(DESIGN).odb
	@cat $(addsuffix /summary.txt,$(addprefix $(BUILD)/,$(ROUTE_STAGES)))

# Merge the routed DEF with the cells' layouts into one GDS
# KLayout runs in the DEF's folder, where the layer map and LEF paths are
# resolved, so that no via is lost.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
gds: $(BUILD)/gds/$(DESIGN).gds

$(BUILD)/gds/inputs.sha256: FORCE scripts/merge_gds.py $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def
	$(call checksum,scripts/merge_gds.py $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def)

$(BUILD)/gds/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	cd $(BUILD)/$(FINAL_STAGE) && klayout -zz -r $(abspath scripts/merge_gds.py) \
		-rd design=$(DESIGN) -rd def_file=$(DESIGN).def -rd out=$(abspath $@) \
		-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(abspath $(BUILD))/gds/merge.log

# Copy the files that sign-off reads
base: $(BUILD)/base/$(DESIGN).synth.v $(BUILD)/base/$(DESIGN).def $(BUILD)/base/$(DESIGN).gds \
	$(BUILD)/base/power_sources.toml

$(BUILD)/base/$(DESIGN).synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/base/$(DESIGN).def: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def $@

$(BUILD)/base/$(DESIGN).gds: $(BUILD)/gds/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Write the supply feed points where the chip's straps will cross the block's
$(BUILD)/base/power_sources.toml: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb scripts/power_sources.tcl
	CHIP_STRAP_PITCH=100 POWER_SOURCES=$@ $(PNR) $(PNR_OPTIONS) scripts/power_sources.tcl 2>&1 | tail -1

# Write the feed points of straps twice as far apart, for the drop at that pitch
$(BUILD)/base/power_sources_200um.toml: $(BUILD)/detail_route/$(DESIGN).odb scripts/power_sources.tcl
	CHIP_STRAP_PITCH=200 POWER_SOURCES=$@ $(PNR) $(PNR_OPTIONS) scripts/power_sources.tcl 2>&1 | tail -1

# The routed netlist comes with the routed database
$(BUILD)/detail_route/$(DESIGN).v $(BUILD)/route_eco/$(DESIGN).v: $(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb
	@test -f $@

# Hold the routed design to the project's own checks
final-checks: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).v
	$(MAKE) own-checks CHECK_NETLIST=$(BUILD)/$(FINAL_STAGE)/$(DESIGN).v CHECK_DATABASE=$(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
	$(MAKE) check-layout LAYOUT_STAGE=$(FINAL_STAGE)
	$(MAKE) check-error-arrival check-error-arrival-selftest ERROR_STAGE=$(FINAL_STAGE)


# Build the base, the ECO revision, the metal-only level, the 125 MHz grade,
# the two-lane derivative, the low-power level and the one-macro derivative
# from a clean checkout, hold each to its released layout and committed
# timing views, then run sign-off and the project's checks on each, the
# frozen check of the ECO revision's base layers against release 1.5's, the
# view checks, the post-layout reports against sign-off, the report at the
# flow platform's library revision and the derivative's flow correlation
# with it; a failing run lets the others go on, and make fails after
SIGNOFF_OPTIONS ?=
signoff:
	$(MAKE) route base views-base released-base
	$(MAKE) eco-rtl eco-synth eco released-eco-guard released-eco-guard-selftest eco-timing-selftest views-eco released-eco
	$(MAKE) meco-rtl meco-synth meco views-meco released-meco
	$(MAKE) level-125-route_eco level-125-gds level-125-base views-$(LEVEL_125) released-$(LEVEL_125)
	$(MAKE) level-2lane-route_eco level-2lane-gds level-2lane-base views-$(LEVEL_2LANE) released-$(LEVEL_2LANE)
	$(MAKE) level-lp-route_eco level-lp-gds level-lp-base views-$(LEVEL_LP) released-$(LEVEL_LP)
	$(MAKE) 1k-rtl 1k-bench level-1k-route_eco level-1k-gds level-1k-base views-$(LEVEL_1K) released-$(LEVEL_1K)
	status=0; signoff run signoff/hermippe.toml $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) final-checks || status=1; \
	signoff run signoff/hermippe.toml -D variant=eco $(SIGNOFF_OPTIONS) || status=$$?; \
	signoff run signoff/eco_base_layers.toml --only frozen --out $(BUILD)/signoff/eco_base_layers || status=$$?; \
	$(MAKE) eco-final-checks || status=1; \
	signoff run signoff/hermippe.toml -D variant=meco $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) meco-final-checks || status=1; \
	signoff run signoff/$(LEVEL_125).toml $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) level-125-final-checks || status=1; \
	signoff run signoff/$(LEVEL_2LANE).toml $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) 2lane-final-checks || status=1; \
	signoff run signoff/$(LEVEL_LP).toml $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) level-lp-final-checks lp-trunk-selftest lp-case-faults lp-case-faults-selftest || status=1; \
	signoff run signoff/$(LEVEL_1K).toml $(SIGNOFF_OPTIONS) || status=$$?; \
	$(MAKE) level-1k-final-checks 1k-pin-table-check 1k-bench-check 1k-bench-check-selftest 1k-cases-check 1k-model-check 1k-lp-compare \
		1k-case-faults 1k-case-faults-selftest gate-activity-lp gate-activity-1k gate-activity-selftest || status=1; \
	$(MAKE) check-views check-views-selftest check-views-spef check-views-spef-selftest || status=1; \
	$(MAKE) -j2 post-layout post-layout-selftest POST_LAYOUT_LP=1 POST_LAYOUT_1K=1 || status=1; \
	$(MAKE) -j3 platform-revision platform-revision-selftest POST_LAYOUT_LP=1 POST_LAYOUT_1K=1 || status=1; \
	$(MAKE) 2lane-correlation || status=1; \
	exit $$status

# Hold a level just built to its committed views: the layout to the released
# layout's checksums, which the view build never rewrites, and the timing
# views to the committed ones
# $(1) names the level's views, $(2) the level in words
define released_level
released-$(1)-layout: $$(BUILD)/views/$(1)/layout.sha256
	@test -f views/$(1)/layout.sha256 || { echo "FAIL: no committed views/$(1)/layout.sha256"; exit 1; }
	@diff views/$(1)/layout.sha256 $$< || { echo "FAIL: the layout of $(2) differs from the released one"; exit 1; }
	@echo "PASS: the layout of $(2) equals the released one ($$$$(wc -l < $$<) views)"

released-$(1): released-$(1)-layout $$(BUILD)/views/$(1)/timing.sha256
	@test -f views/$(1)/timing.sha256 || { echo "FAIL: no committed views/$(1)/timing.sha256"; exit 1; }
	@diff views/$(1)/timing.sha256 $$(BUILD)/views/$(1)/timing.sha256 || \
		{ echo "FAIL: the timing views of $(2) differ from the committed ones"; exit 1; }
	@echo "PASS: the timing views of $(2) equal the committed ones ($$$$(wc -l < $$(BUILD)/views/$(1)/timing.sha256) views)"

.PHONY: released-$(1) released-$(1)-layout
endef

# Copy the timing views that the repository keeps into views/, after a change
# of their basis; the layout's checksums are never copied
views_committed = $(1).lef $(call views_libs,$(1)) $(call views_sdc,$(1)) timing.sha256
update-views:
	$(MAKE) --no-print-directory $(addprefix views-,base eco meco $(LEVEL_125) $(LEVEL_2LANE) $(LEVEL_LP) $(LEVEL_1K))
	for revision in base eco meco $(LEVEL_125) $(LEVEL_2LANE) $(LEVEL_LP) $(LEVEL_1K); do \
		top=$(DESIGN); test $$revision = $(LEVEL_2LANE) -o $$revision = $(LEVEL_1K) && top=$$revision; \
		mkdir -p views/$$revision; \
		for file in $(call views_committed,$$top); do cp $(BUILD)/views/$$revision/$$file views/$$revision/; done; \
	done

# Netlist of the placed design, scan chains included
$(BUILD)/detail_place/$(DESIGN).v: $(BUILD)/detail_place/$(DESIGN).odb flow/netlist.tcl
	NETLIST_STAGE=detail_place $(PNR) $(PNR_OPTIONS) flow/netlist.tcl 2>&1 | tail -3

# Hold the placed design to its constraints, macros and supplies
check-placed: $(BUILD)/detail_place/$(DESIGN).odb
	CHECK_STAGE=detail_place $(PNR) $(PNR_OPTIONS) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/detail_place/checks.log | grep -E "^(FAIL|CHECKS|Checked)"

# Show that the checks reject a constraint that matches nothing
check-placed-selftest: $(BUILD)/detail_place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_placed
	sed 's#\[file join \[file dirname \[info script\]\] \([a-z_]*\.[a-z]*\)\]#constraints/\1#' $(SDC) > $(BUILD)/check_placed/unmatched.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(BUILD)/check_placed/unmatched.sdc
	@if CHECK_STAGE=detail_place SDC=$(BUILD)/check_placed/unmatched.sdc $(PNR) $(PNR_OPTIONS) flow/ci_checks.tcl \
			> $(BUILD)/check_placed/unmatched.log 2>&1; then \
		echo "FAIL: the checks passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "^FAIL constraint.*no_such_port" $(BUILD)/check_placed/unmatched.log || \
		{ echo "FAIL: the checks did not name the unmatched constraint"; exit 1; }
	@echo "PASS: the checks reject a constraint that matches nothing"

# Prove the placed netlist equal to the RTL
equiv-placed: EQUIV_NETLIST = $(BUILD)/detail_place/$(DESIGN).v
equiv-placed: EQUIV_DIR = $(BUILD)/equiv_placed
equiv-placed: $(BUILD)/detail_place/$(DESIGN).v $(SYNTH_NETLIST)
	$(EQUIV_COMMAND)

# Judge the placed design's constraints and taps in every mode
early: $(BUILD)/detail_place/$(DESIGN).odb
	signoff run signoff/hermippe.toml --early $(BUILD)/detail_place/$(DESIGN).def

# Judge each other level's constraints in every mode before routing: the
# two-lane derivative on the DEF that CI places, the others, which CI does
# not place, on their synthesized netlists, where no taps are judged
early-eco: eco-synth
	signoff run signoff/hermippe.toml -D variant=eco --early $(ECO_DIR)/synth/$(DESIGN).v

early-meco: meco-synth
	signoff run signoff/hermippe.toml -D variant=meco --early $(MECO_DIR)/synth/$(DESIGN).v

early-125:
	$(MAKE) --no-print-directory level-125-synth
	signoff run signoff/$(LEVEL_125).toml --early $(LEVEL_125_NETLIST)

early-2lane:
	$(MAKE) --no-print-directory level-2lane-detail_place
	signoff run signoff/$(LEVEL_2LANE).toml --early $(LEVEL_2LANE_DIR)/detail_place/$(LEVEL_2LANE).def

early-1k:
	$(MAKE) --no-print-directory level-1k-synth
	signoff run signoff/$(LEVEL_1K).toml --early $(LEVEL_1K_NETLIST)

# The early run on all seven levels. The patched RTL and the subtractor that
# the netlists share are written first, so that the five levels that CI does
# not place can be synthesized and judged four at a time.
EARLY_JOBS := 4
early-levels: early early-2lane eco-rtl meco-rtl lp-rtl 1k-rtl $(SYNTH_PART_NETLISTS)
	$(MAKE) --no-print-directory -j$(EARLY_JOBS) --output-sync=target early-eco early-meco early-125 early-lp early-1k

.PHONY: early-eco early-meco early-125 early-2lane early-1k early-levels

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/hermippe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Bench of the metal-only level on its patched RTL
meco-function: meco-rtl
	signoff run signoff/hermippe.toml -D variant=meco --only design,bench -j $(THREADS) --out $(BUILD)/signoff/meco_function

# Bench of the 125 MHz grade at 8.0 ns on release 1.2's RTL
function-125: meco-rtl
	signoff run signoff/$(LEVEL_125).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/function_125

# Bench of the two-lane derivative on its RTL
function-2lane: meco-rtl
	signoff run signoff/$(LEVEL_2LANE).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/function_2lane

# Everything that runs on each landing
ci: check-tools signoff-function meco-function function-125 function-2lane function-lp case-generator-selftest \
	cases-2lane-check gate-activity-lp gate-activity-selftest function-1k 1k-bench-check 1k-bench-check-selftest \
	1k-cases-check 1k-model-check \
	layout check-placed check-placed-selftest equiv-placed check-layout check-layout-selftest \
	level-2lane-detail_place 2lane-pin-table-check early-levels
	@echo "ci: all checks passed"

.PHONY: check-placed check-placed-selftest equiv-placed early signoff-function meco-function function-125 function-2lane ci final-checks eco-final-checks base \
	released-base update-views

# Refresh the committed feed points of the sign-off configuration
power-sources: $(BUILD)/base/power_sources.toml $(BUILD)/base/power_sources_200um.toml
	cp $< signoff/hermippe.power.toml
	cp $(BUILD)/base/power_sources_200um.toml signoff/hermippe.power_200um.toml

# Judge the static drop with the chip's straps twice as far apart
ir-200um:
	signoff run signoff/hermippe.toml -D power=hermippe.power_200um --only ir --out $(BUILD)/signoff/ir_200um

# Run the kit's extra DRC rules on each revision, each in a folder of its own
extra-drc:
	signoff run signoff/hermippe.toml -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_base
	signoff run signoff/hermippe.toml -D variant=eco -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_eco

# Run them once on the metal-only level
extra-drc-meco:
	signoff run signoff/hermippe.toml -D variant=meco -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_meco

# Run them once on the 125 MHz grade
extra-drc-125:
	signoff run signoff/$(LEVEL_125).toml -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_125

# Run them once on the two-lane derivative
extra-drc-2lane:
	signoff run signoff/$(LEVEL_2LANE).toml -D decks=extra_rules --only drc --out $(BUILD)/signoff/extra_rules_2lane

# Judge the low-power level's constraints on its synthesized netlist
early-lp: $(LEVEL_LP_RTL)
	$(MAKE) --no-print-directory level-lp-synth
	signoff run signoff/$(LEVEL_LP).toml --early $(LEVEL_LP_NETLIST)

.PHONY: power-sources ir-200um extra-drc extra-drc-meco extra-drc-125 extra-drc-2lane early-lp

# Outlier guard ECO, on a copy of the RTL and of the routed base database
ECO_DIR := $(BUILD)/eco
ECO_GUARD_DIR := $(BUILD)/eco_guard
ECO_DESIGN := designs/hermippe-eco.json
ECO_RTL_FILES = $(patsubst build/eco/%,$(ECO_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))
ECO_SCAN_ANCHOR := u_config.gain_shadow[0].gain[3]$$_DFF_PP0_
export ECO_DIR

# The ECO starts from the routed base, once its views equal the released ones
ECO_BASE := $(BUILD)/detail_route/$(DESIGN)
define eco_base_check
	@test -f $(ECO_BASE).odb -a -f $(ECO_BASE).def -a -f $(ECO_BASE).v || { echo "No routed base in $(BUILD)/detail_route"; exit 1; }
	$(MAKE) --no-print-directory released-base-layout
endef

.PHONY: eco-rtl eco-synth eco eco-check eco-gds released-eco-guard released-eco-guard-selftest eco-path-table

# Patch a copy of the RTL
eco-rtl: $(ECO_DIR)/rtl/outlier_guard.sv

$(ECO_DIR)/rtl/outlier_guard.sv: eco/outlier_guard.patch $(wildcard rtl/*)
	rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < eco/outlier_guard.patch

# Synthesize the patched RTL with the base's script
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

$(ECO_DIR)/synth/$(DESIGN).v: SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_DIR)/synth/$(DESIGN).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/rtl/outlier_guard.sv $(SYNTH_SCRIPT) $(SYNTH_PART_NETLISTS) $(CONSTRAINTS) $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) 2>&1 | tee $(@D)/synth.log
	cp $@ $(ECO_DIR)/$(DESIGN).synth.v

# Build each new module of the patch alone, and list its cells for the ECO script
ECO_PARTS := threshold_register threshold_mask outlier_guard
ECO_PART_CELLS := $(addprefix $(ECO_GUARD_DIR)/parts/,$(addsuffix .cells,$(ECO_PARTS)))

$(ECO_GUARD_DIR)/parts/%.v: $(ECO_DIR)/rtl/outlier_guard.sv $(SYNTH_PART_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_PART_COMMAND) 2>&1 | tee $(@D)/$*.log
$(ECO_GUARD_DIR)/parts/%.v: PART = $*
$(ECO_GUARD_DIR)/parts/%.v: PART_DIR = $(@D)
$(ECO_GUARD_DIR)/parts/%.v: PART_RTL = $(ECO_DIR)/rtl/$*.sv

$(ECO_GUARD_DIR)/parts/%.cells: $(ECO_GUARD_DIR)/parts/%.v scripts/part_cells.py
	python3 scripts/part_cells.py $< $@

# Build the ECO revision in two stages: bring the patch into a copy of the
# routed base and route it, which gives release 1.5's ECO revision in
# $(ECO_GUARD_DIR), then change its wires for timing at the kit's library
eco: $(ECO_DIR)/$(DESIGN).gds

$(ECO_GUARD_DIR)/$(DESIGN).odb: $(ECO_BASE).odb $(ECO_PART_CELLS) $(ECO_DIR)/synth/$(DESIGN).v flow/eco.tcl flow/eco_common.tcl \
		flow/reports.tcl
	$(eco_base_check)
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_GUARD_DIR) ECO_SCAN_ANCHOR='$(ECO_SCAN_ANCHOR)' $(PNR) $(PNR_OPTIONS) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# Hold the guard stage's DEF, GDS and netlist to release 1.5's ECO revision,
# whose layout checksums are kept apart from the views'. The GDS is compared
# in the form that the views take, without its timestamps.
ECO_RELEASE_1_5 := views/eco/release_1_5_layout.sha256
ECO_GUARD_CHECK := $(ECO_GUARD_DIR)/release_check
released-eco-guard: $(ECO_GUARD_DIR)/$(DESIGN).odb $(ECO_GUARD_DIR)/$(DESIGN).gds scripts/clean_view.py
	@test -f $(ECO_RELEASE_1_5) || { echo "FAIL: no $(ECO_RELEASE_1_5)"; exit 1; }
	@rm -rf $(ECO_GUARD_CHECK)
	@mkdir -p $(ECO_GUARD_CHECK)
	cp $(ECO_GUARD_DIR)/$(DESIGN).def $(ECO_GUARD_DIR)/$(DESIGN).v $(ECO_GUARD_CHECK)/
	python3 scripts/clean_view.py gds --top $(DESIGN) $(ECO_GUARD_DIR)/$(DESIGN).gds $(ECO_GUARD_CHECK)/$(DESIGN).gds
	@grep -E ' $(DESIGN)\.(def|gds|v)$$' $(ECO_RELEASE_1_5) > $(ECO_GUARD_CHECK)/kept.sha256
	@test $$(wc -l < $(ECO_GUARD_CHECK)/kept.sha256) -eq 3 || { echo "FAIL: $(ECO_RELEASE_1_5) lacks the DEF, GDS or netlist"; exit 1; }
	@cd $(ECO_GUARD_CHECK) && sha256sum --check --strict kept.sha256 || \
		{ echo "FAIL: the guard stage's layout differs from release 1.5's ECO revision"; exit 1; }
	@echo "PASS: the guard stage's DEF, GDS and netlist equal release 1.5's ECO revision"

# Change the wires of release 1.5's ECO revision for timing, once its layout
# is shown equal to the release's
ECO_TIMING_FILES := flow/eco_timing.tcl flow/path_stages.tcl flow/post_layout.tcl flow/timing_match.tcl flow/eco_common.tcl \
	flow/reports.tcl flow/settings.tcl
$(ECO_DIR)/$(DESIGN).odb: $(ECO_GUARD_DIR)/$(DESIGN).odb $(ECO_GUARD_DIR)/$(DESIGN).gds $(ECO_TIMING_FILES)
	$(MAKE) --no-print-directory released-eco-guard
	@mkdir -p $(@D)
	$(PNR) $(PNR_OPTIONS) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco_timing.log

# Tabulate lane 3's loop path before and after the timing change, stage by stage
eco-path-table: $(ECO_DIR)/path_table.rst

$(ECO_DIR)/path_table.rst: $(ECO_DIR)/$(DESIGN).odb scripts/path_table.py
	python3 scripts/path_table.py $(ECO_DIR)/path_before.json $(ECO_DIR)/path_after_same.json $(ECO_DIR)/path_after.json \
		--title "Lane 3 loop path of the ECO revision at the kit's library revision 0.1.4" --output $@

# Show that the comparison fails on a guard-stage DEF with one wire moved
released-eco-guard-selftest: released-eco-guard
	@rm -rf $(ECO_GUARD_CHECK)_selftest
	cp -r $(ECO_GUARD_CHECK) $(ECO_GUARD_CHECK)_selftest
	awk '!done && /^ *\+ ROUTED Metal2 / {$$5 = $$5 + 10; done = 1} {print}' $(ECO_GUARD_CHECK)/$(DESIGN).def \
		> $(ECO_GUARD_CHECK)_selftest/$(DESIGN).def
	@! cmp -s $(ECO_GUARD_CHECK)/$(DESIGN).def $(ECO_GUARD_CHECK)_selftest/$(DESIGN).def || \
		{ echo "FAIL: the self-test did not change the DEF"; exit 1; }
	@if (cd $(ECO_GUARD_CHECK)_selftest && sha256sum --check --strict kept.sha256) > $(ECO_GUARD_CHECK)_selftest/check.log 2>&1; then \
		echo "FAIL: the comparison passed a changed DEF"; exit 1; fi
	@grep "^$(DESIGN).def: FAILED" $(ECO_GUARD_CHECK)_selftest/check.log || \
		{ echo "FAIL: the comparison did not name the DEF"; exit 1; }
	@echo "PASS: the comparison with release 1.5's ECO revision rejects a changed DEF"

$(ECO_GUARD_DIR)/changed_cells.txt: $(ECO_GUARD_DIR)/$(DESIGN).odb
	@test -f $@

# Show that the timing change stops on an edit of the guard-off change's
# cells, on a net with two drivers and on a moved cell: each case runs the
# stage with one bad edit added before its checks
ECO_TIMING_TEST_DIR := $(BUILD)/eco_timing_selftest
ECO_TIMING_CASES := guard_cell two_drivers moved_cell
eco_timing_edit_guard_cell := set net [[ord::get_db_block] findNet "lane\\\\\\[0\\\\\\].u_engine.error\\\\\\[15\\\\\\]"]; \
	set pin [lindex [lmap iterm [$$net getITerms] {expr {[$$iterm isInputSignal] ? $$iterm : [continue]}}] 0]; \
	bypass_buffers [[$$pin getInst] getName] [[$$pin getMTerm] getName] 1 "a probe"
eco_timing_says_guard_cell := is a cell of the guard-off change
eco_timing_edit_two_drivers := set pin [[[ord::get_db_block] findInst fanout4875] findITerm X]; $$pin disconnect; \
	$$pin connect [[[[ord::get_db_block] findInst fanout5997] findITerm X] getNet]
eco_timing_says_two_drivers := has 2 drivers
eco_timing_edit_moved_cell := [[ord::get_db_block] findInst fanout4875] setLocation 0 0
eco_timing_says_moved_cell := FAIL changed fanout4875

.PHONY: eco-timing-selftest $(addprefix eco-timing-selftest-,$(ECO_TIMING_CASES))
eco-timing-selftest: $(addprefix eco-timing-selftest-,$(ECO_TIMING_CASES))

$(addprefix eco-timing-selftest-,$(ECO_TIMING_CASES)): eco-timing-selftest-%: $(ECO_GUARD_DIR)/$(DESIGN).odb $(ECO_TIMING_FILES)
	@rm -rf $(ECO_TIMING_TEST_DIR)/$*
	@mkdir -p $(ECO_TIMING_TEST_DIR)/$*
	awk -v edit='$(eco_timing_edit_$*)' '/^# Check that no cell was added/ {print edit; print ""} {print}' flow/eco_timing.tcl \
		> $(ECO_TIMING_TEST_DIR)/$*/eco_timing.tcl
	@if ECO_DIR=$(ECO_TIMING_TEST_DIR)/$* $(PNR) $(PNR_OPTIONS) $(ECO_TIMING_TEST_DIR)/$*/eco_timing.tcl \
			> $(ECO_TIMING_TEST_DIR)/$*/stage.log 2>&1; then \
		echo "FAIL: the timing change passed the case $*"; exit 1; fi
	@grep -q "$(eco_timing_says_$*)" $(ECO_TIMING_TEST_DIR)/$*/stage.log || \
		{ tail -5 $(ECO_TIMING_TEST_DIR)/$*/stage.log; echo "FAIL: no '$(eco_timing_says_$*)' in the case $*"; exit 1; }
	@echo "PASS: the timing change stops on the case $* ($(eco_timing_says_$*))"

# Merge the GDS of each stage
$(ECO_GUARD_DIR)/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds: %/$(DESIGN).gds: %/$(DESIGN).odb scripts/merge_gds.py
	cd $(*) && klayout -zz -r $(abspath scripts/merge_gds.py) \
		-rd design=$(DESIGN) -rd def_file=$(DESIGN).def -rd out=$(abspath $@) \
		-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(abspath $(*))/merge.log

# Hold the ECO revision to the same checks; its scan reference is its own
# layout, whose chains carry the four new flip-flops
eco-final-checks: $(ECO_DIR)/$(DESIGN).odb
	$(MAKE) own-checks CHECK_NETLIST=$(ECO_DIR)/$(DESIGN).v CHECK_DATABASE=$(ECO_DIR)/$(DESIGN).odb \
		SCAN_REFERENCE=$(ECO_DIR)/$(DESIGN).def CHECK_DIR=$(ECO_DIR)/checks
	$(MAKE) check-layout LAYOUT_STAGE=eco

# Run the ECO bench, prove the routed ECO netlist equal to the patched RTL, and
# print the cell counts
ECO_BENCH_DIR := $(ECO_DIR)/bench
# The bench reads the patched RTL from build/eco/rtl, where the revision's
# design file names it, so a copy in another build folder must match it first.
eco-check: $(ECO_DIR)/$(DESIGN).odb
	diff -r build/eco/rtl $(ECO_DIR)/rtl
	signoff run signoff/hermippe.toml -D variant=eco --only design,bench --out $(ECO_BENCH_DIR)
	$(MAKE) --no-print-directory equiv-placed EQUIV_NETLIST=$(ECO_DIR)/$(DESIGN).v EQUIV_DIR=$(ECO_DIR)/equiv \
		SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_DIR)/rtl \
		-o $(BUILD)/detail_place/$(DESIGN).v -o $(ECO_DIR)/synth/$(DESIGN).v
	grep -E "^cells_" $(ECO_GUARD_DIR)/summary.rpt

# Guard off at k = 15: a metal-only change of the released ECO revision
MECO_DIR := $(BUILD)/meco
MECO_DESIGN := designs/hermippe-meco.json
MECO_RTL_FILES = $(patsubst build/meco/%,$(MECO_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["files"]))'))
export MECO_DIR

# 125 MHz grade of the metal-only level's function
include scripts/level_125.mk

# Two-lane derivative
include scripts/level_2lane.mk

# Low-power level of release 1.2's function
include scripts/level_lp.mk
include scripts/cases_lp.mk

# One-macro derivative of the low-power level
include scripts/level_1k.mk
include scripts/bench_1k.mk
include scripts/cases_1k.mk
include scripts/gate_activity.mk

.PHONY: meco-rtl meco-synth meco released-eco released-meco meco-final-checks

# Patch a copy of the RTL with the guard, then with the change
meco-rtl: $(MECO_DIR)/rtl/outlier_guard.sv

$(MECO_DIR)/rtl/outlier_guard.sv: eco/outlier_guard.patch eco/guard_off.patch $(wildcard rtl/*)
	rm -rf $(MECO_DIR)/rtl
	@mkdir -p $(MECO_DIR)
	cp -r rtl $(MECO_DIR)/rtl
	patch -p1 -d $(MECO_DIR) < eco/outlier_guard.patch
	patch -p1 -d $(MECO_DIR) < eco/guard_off.patch

# Synthesize the changed RTL with the base's script, as the reference that
# the rewired netlist is proved equal to
meco-synth: $(MECO_DIR)/synth/$(DESIGN).v

$(MECO_DIR)/synth/$(DESIGN).v: SYNTH_DIR = $(MECO_DIR)/synth
$(MECO_DIR)/synth/$(DESIGN).v: RTL_FILES = $(MECO_RTL_FILES)
$(MECO_DIR)/synth/$(DESIGN).v: $(MECO_DIR)/rtl/outlier_guard.sv $(SYNTH_SCRIPT) $(SYNTH_PART_NETLISTS) $(CONSTRAINTS) $(MECO_DESIGN)
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) 2>&1 | tee $(@D)/synth.log
	cp $@ $(MECO_DIR)/$(DESIGN).synth.v

# Rewire the released ECO revision's spares and tie nets, route the changed
# nets and merge the GDS
meco: $(MECO_DIR)/$(DESIGN).gds

# The stage times its result on sign-off's basis, which flow/post_layout.tcl
# sets as the level's settings
$(MECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/$(DESIGN).odb flow/meco.tcl flow/eco_common.tcl flow/reports.tcl flow/settings.tcl \
		flow/post_layout.tcl flow/timing_match.tcl
	$(MAKE) --no-print-directory released-eco-layout
	@mkdir -p $(MECO_DIR)
	LEVEL_SETTINGS=flow/post_layout.tcl $(PNR) $(PNR_OPTIONS) flow/meco.tcl 2>&1 | tee $(MECO_DIR)/meco.log

$(MECO_DIR)/$(DESIGN).gds: $(MECO_DIR)/$(DESIGN).odb scripts/merge_gds.py
	cd $(MECO_DIR) && klayout -zz -r $(abspath scripts/merge_gds.py) \
		-rd design=$(DESIGN) -rd def_file=$(DESIGN).def -rd out=$(abspath $@) \
		-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(abspath $(MECO_DIR))/merge.log

# Hold the new level to the same checks as the ECO revision, whose chains it keeps
meco-final-checks: $(MECO_DIR)/$(DESIGN).odb
	$(MAKE) own-checks CHECK_NETLIST=$(MECO_DIR)/$(DESIGN).v CHECK_DATABASE=$(MECO_DIR)/$(DESIGN).odb \
		SCAN_REFERENCE=$(ECO_DIR)/$(DESIGN).def CHECK_DIR=$(MECO_DIR)/checks
	$(MAKE) check-layout LAYOUT_STAGE=meco

# Hold the new level's own cases to two faults, release 1.1's RTL and the
# new RTL with below[15] set from k = 14. Every case must fail on each fault
# but the listed misses, whose outputs cannot show that fault.
MECO_FAULT_DIR ?= $(BUILD)/meco_faults
MECO_FAULT_CASES := workload_meco,meco_eco,meco_guard,meco_probe

.PHONY: meco-case-faults meco-case-faults-selftest

meco-case-faults: $(MECO_DIR)/rtl/outlier_guard.sv $(ECO_DIR)/rtl/outlier_guard.sv
	python3 scripts/case_faults.py release_1_1 --rtl $(ECO_DIR)/rtl --cases $(MECO_FAULT_CASES) \
		--misses workload_meco --out $(MECO_FAULT_DIR) --threads $(THREADS)
	python3 scripts/case_faults.py below15_at_14 --rtl $(MECO_DIR)/rtl --plant below15_at_14 \
		--cases $(MECO_FAULT_CASES) --misses workload_meco,meco_probe --out $(MECO_FAULT_DIR) --threads $(THREADS)

# Run the check on the unchanged new RTL, where every case passes, and require it to fail
meco-case-faults-selftest: $(MECO_DIR)/rtl/outlier_guard.sv
	@mkdir -p $(MECO_FAULT_DIR)
	@status=0; python3 scripts/case_faults.py unchanged --rtl $(MECO_DIR)/rtl --cases $(MECO_FAULT_CASES) \
		--out $(MECO_FAULT_DIR) --threads $(THREADS) > $(MECO_FAULT_DIR)/unchanged.log || status=$$?; \
	cat $(MECO_FAULT_DIR)/unchanged.log; \
	if [ $$status -ne 1 ] || ! grep -q "^unchanged: 0 of 4 cases failed" $(MECO_FAULT_DIR)/unchanged.log; then \
		echo "FAIL: the case fault check did not fail on the unchanged RTL with every case passing"; exit 1; \
	fi
	@echo "PASS: the case fault check fails on the unchanged RTL"


# Hold the 125 MHz grade's cases to two faults: a clk period of 8.5 ns, at
# which every case whose traces hang on where its commands and resets land
# must fail, and release 1.1's RTL, on which every case that probes k = 15
# must fail. The listed misses are those whose outputs cannot show the fault.
G125_FAULT_DIR ?= $(BUILD)/g125_faults
G125_FAULT_CASES := workload_125,eco_125,guard_125,probe_125,smoke_125,tracker_125,frames_125,numerics_125,config_125,parser_125,resets_125,gating_125
G125_K15_CASES := workload_125,eco_125,guard_125,probe_125,numerics_125
G125_FAULT_OPTIONS = --design designs/hermippe-125.json --limits signoff/hermippe_125.limits.toml \
	--out $(G125_FAULT_DIR) --threads $(THREADS)

.PHONY: g125-case-faults g125-case-faults-selftest

g125-case-faults: $(MECO_DIR)/rtl/outlier_guard.sv $(ECO_DIR)/rtl/outlier_guard.sv
	python3 scripts/case_faults.py period_8_5 --rtl $(MECO_DIR)/rtl --period 8.5 --cases $(G125_FAULT_CASES) \
		--misses smoke_125,tracker_125,frames_125,eco_125 $(G125_FAULT_OPTIONS)
	python3 scripts/case_faults.py release_1_1 --rtl $(ECO_DIR)/rtl --cases $(G125_K15_CASES) \
		--misses workload_125 $(G125_FAULT_OPTIONS)

# Run the check at the grade's own period on the unchanged RTL, where every case passes, and require it to fail
g125-case-faults-selftest: $(MECO_DIR)/rtl/outlier_guard.sv
	@mkdir -p $(G125_FAULT_DIR)
	@status=0; python3 scripts/case_faults.py period_8_0 --rtl $(MECO_DIR)/rtl --period 8.0 \
		--cases $(G125_FAULT_CASES) $(G125_FAULT_OPTIONS) > $(G125_FAULT_DIR)/period_8_0.log || status=$$?; \
	cat $(G125_FAULT_DIR)/period_8_0.log; \
	if [ $$status -ne 1 ] || ! grep -q "^period_8_0: 0 of 12 cases failed" $(G125_FAULT_DIR)/period_8_0.log; then \
		echo "FAIL: the case fault check did not fail at 8.0 ns on the unchanged RTL with every case passing"; exit 1; \
	fi
	@echo "PASS: the case fault check fails at 8.0 ns on the unchanged RTL"

# Show that both case generators refuse a faulty case, among them one whose
# command bytes would land after its last cycle
.PHONY: case-generator-selftest
case-generator-selftest:
	python3 tests/casegen.py --self-test
	python3 tests/make_cases.py --self-test
	python3 tests/make_cases_2lane.py --self-test

# Write the two-lane scan table and case folders, and check the folders
# against a fresh model run
.PHONY: cases-2lane cases-2lane-check
rtl/two_lane/scan_order_table_2lane.svh: model/scan_order.py
	python3 model/scan_order.py --lanes 2

cases-2lane:
	python3 tests/make_cases_2lane.py

cases-2lane-check:
	python3 tests/make_cases_2lane.py --check
	python3 tests/make_cases_2lane.py --self-test
	HERMIPPE_LANES=2 python3 model/hermippe_model.py --self-test

# List the GDS layers that the ECO revision's timing change and the
# metal-only level change, for their masks, each against release 1.5's ECO
# revision: the guard stage's GDS in the views' form, whose checksum equals
# the kept one
MASK_OLD ?= $(ECO_GUARD_CHECK)/$(DESIGN).gds
MASK_TEST_DIR := $(BUILD)/mask_list

.PHONY: mask-list mask-list-eco mask-list-meco mask-list-selftest

mask-list: mask-list-eco mask-list-meco

mask-list-eco mask-list-meco: mask-list-%: released-eco-guard $(BUILD)/views/%/$(DESIGN).gds scripts/mask_list.py
	@mkdir -p $(BUILD)/$*
	python3 scripts/mask_list.py --old $(MASK_OLD) --new $(BUILD)/views/$*/$(DESIGN).gds --output $(BUILD)/$*/mask_list.rst

# Show that the list stops on a missing file and on a cut GDS, and finds no
# layer changed between a file and itself
mask-list-selftest: released-eco-guard scripts/mask_list.py
	@mkdir -p $(MASK_TEST_DIR)
	head -c 1000000 $(MASK_OLD) > $(MASK_TEST_DIR)/cut.gds
	@if python3 scripts/mask_list.py --old $(MASK_OLD) --new $(MASK_TEST_DIR)/missing.gds \
			> $(MASK_TEST_DIR)/missing.log 2>&1; then \
		echo "FAIL: the list passed a missing file"; exit 1; \
	fi
	@grep "error: no file" $(MASK_TEST_DIR)/missing.log || { echo "FAIL: no error for the missing file"; exit 1; }
	@if python3 scripts/mask_list.py --old $(MASK_OLD) --new $(MASK_TEST_DIR)/cut.gds \
			> $(MASK_TEST_DIR)/cut.log 2>&1; then \
		echo "FAIL: the list passed a cut GDS"; exit 1; \
	fi
	@grep "error: cannot read" $(MASK_TEST_DIR)/cut.log || { echo "FAIL: no error for the cut GDS"; exit 1; }
	python3 scripts/mask_list.py --old $(MASK_OLD) --new $(MASK_OLD) --output $(MASK_TEST_DIR)/same.txt \
		> $(MASK_TEST_DIR)/same.log
	@grep -q "^0 layers differ" $(MASK_TEST_DIR)/same.txt || { echo "FAIL: a file differs from itself"; exit 1; }
	@grep -q ", 0 placements in one of them alone" $(MASK_TEST_DIR)/same.txt || \
		{ echo "FAIL: a file's placements differ from its own"; exit 1; }
	@echo "PASS: the list stops on a missing file and a cut GDS, and finds a file equal to itself"

# Report the template loop's worst paths and clock arrivals of release 1.0.1,
# of both revisions of release 1.1 and of the metal-only level
LOOP_DIR := $(BUILD)/loop_clocks
LOOP_RELEASES := 1.0.1-base 1.1-base 1.1-eco 1.2-meco
RELEASE_1_0_1 := 6c9613a
LOOP_DEF_1_0_1 ?= $(BUILD)/release_1_0_1/base.def

.PHONY: loop-clocks
loop-clocks: $(addprefix $(LOOP_DIR)/,$(addsuffix .rpt,$(LOOP_RELEASES)))

# Route release 1.0.1's base from its commit
$(BUILD)/release_1_0_1/base.def:
	rm -rf $(BUILD)/release_1_0_1/source
	@mkdir -p $(BUILD)/release_1_0_1/source
	git archive $(RELEASE_1_0_1) | tar -x -C $(BUILD)/release_1_0_1/source
	$(MAKE) -C $(BUILD)/release_1_0_1/source route BUILD=build
	cp $(BUILD)/release_1_0_1/source/build/detail_route/$(DESIGN).def $@

$(LOOP_DIR)/1.0.1-base.rpt: LOOP_LAYOUT = LOOP_DEF=$(LOOP_DEF_1_0_1)
$(LOOP_DIR)/1.0.1-base.rpt: $(LOOP_DEF_1_0_1)
$(LOOP_DIR)/1.1-base.rpt: LOOP_LAYOUT = LOOP_DATABASE=$(BUILD)/detail_route/$(DESIGN).odb
$(LOOP_DIR)/1.1-base.rpt: $(BUILD)/detail_route/$(DESIGN).odb
$(LOOP_DIR)/1.1-eco.rpt: LOOP_LAYOUT = LOOP_DATABASE=$(ECO_DIR)/$(DESIGN).odb
$(LOOP_DIR)/1.1-eco.rpt: $(ECO_DIR)/$(DESIGN).odb
$(LOOP_DIR)/1.2-meco.rpt: LOOP_LAYOUT = LOOP_DATABASE=$(MECO_DIR)/$(DESIGN).odb
$(LOOP_DIR)/1.2-meco.rpt: $(MECO_DIR)/$(DESIGN).odb

$(LOOP_DIR)/%.rpt: scripts/loop_clocks.tcl flow/settings.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(LOOP_LAYOUT) LOOP_RELEASE=$* LOOP_DIR=$(@D) $(PNR) $(PNR_OPTIONS) scripts/loop_clocks.tcl

# Count the free spares and the tied mask bits of the released ECO revision,
# for the specification's section on release 1.2
spare-table: $(BUILD)/views/eco/$(DESIGN).v scripts/spare_count.py scripts/netlist.py
	@mkdir -p $(MECO_DIR)
	python3 scripts/spare_count.py $< --output $(MECO_DIR)/spares.rst

.PHONY: spare-table

# Draw each routed revision, and the ECO revision with its added cells and taken spares marked
pictures: doc/layout.png doc/layout_eco.png doc/layout_eco_changes.png doc/layout_meco_changes.png doc/layout_125.png \
	doc/layout_2lane.png doc/layout_lp.png doc/layout_1k.png

doc/layout.png: $(BUILD)/detail_route/$(DESIGN).odb flow/picture.tcl
	STAGE=detail_route IMAGE_WIDTH=900 IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

doc/layout_eco.png: $(ECO_DIR)/$(DESIGN).odb flow/picture.tcl
	STAGE=eco IMAGE_WIDTH=900 IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

doc/layout_eco_changes.png: $(ECO_DIR)/$(DESIGN).odb $(ECO_GUARD_DIR)/changed_cells.txt flow/picture.tcl
	STAGE=eco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(ECO_GUARD_DIR)/changed_cells.txt QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl

doc/layout_meco_changes.png: $(MECO_DIR)/$(DESIGN).odb flow/picture.tcl
	STAGE=meco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(MECO_DIR)/changes.txt QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl

# Draw the 125 MHz grade with its spare gates marked
$(LEVEL_125_DIR)/route_eco/spares.txt: $(LEVEL_125_DIR)/route_eco/$(DESIGN).odb
	grep -o '^    - spare_lane[0-9]*_[0-9]* ' $(LEVEL_125_DIR)/route_eco/$(DESIGN).def | awk '{print "spare", $$2}' > $@

doc/layout_125.png: $(LEVEL_125_DIR)/route_eco/$(DESIGN).odb $(LEVEL_125_DIR)/route_eco/spares.txt flow/picture.tcl
	BUILD=$(LEVEL_125_DIR) STAGE=route_eco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(LEVEL_125_DIR)/route_eco/spares.txt \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# Draw the two-lane derivative with its spare gates marked
$(LEVEL_2LANE_DIR)/route_eco/spares.txt: $(LEVEL_2LANE_DIR)/route_eco/$(LEVEL_2LANE).odb
	grep -o '^    - spare_lane[0-9]*_[0-9]* ' $(LEVEL_2LANE_DIR)/route_eco/$(LEVEL_2LANE).def | awk '{print "spare", $$2}' > $@

doc/layout_2lane.png: $(LEVEL_2LANE_DIR)/route_eco/$(LEVEL_2LANE).odb $(LEVEL_2LANE_DIR)/route_eco/spares.txt flow/picture.tcl
	BUILD=$(LEVEL_2LANE_DIR) STAGE=route_eco IMAGE_WIDTH=900 IMAGE_FILE=$@ MARK_CELLS=$(LEVEL_2LANE_DIR)/route_eco/spares.txt \
		LEVEL_SETTINGS=$(LEVEL_2LANE_SETTINGS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

.PHONY: pictures

# Tabulate the pins of the base abstract for the integration notes
doc/pins.rst: views/base/$(DESIGN).lef scripts/pin_table.py scripts/check_abstract.py $(CONSTRAINTS)
	python3 scripts/pin_table.py $< --sdc constraints/func.sdc constraints/scan_shift.sdc --output $@

include scripts/views.mk
include scripts/power.mk
include scripts/post_layout_levels.mk
include scripts/post_layout.mk
include scripts/platform_revision.mk
include scripts/stage_inputs.mk
include scripts/basis_offset.mk
include scripts/route_basis.mk

$(eval $(call released_level,base,the base))
$(eval $(call released_level,eco,the ECO revision))
$(eval $(call released_level,meco,the metal-only level))
$(eval $(call released_level,$(LEVEL_125),the 125 MHz grade))
$(eval $(call released_level,$(LEVEL_2LANE),the two-lane derivative))
