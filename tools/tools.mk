# Tool commands and options

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_TOP ?= hermippe
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_LOG ?= $(SYNTH_DIR)/synth.log
SYNTH_PART_SCRIPT ?= tools/synth_part.tcl

# Build the error module alone, for speed, with a budget of 1.2 ns from its
# inputs to its outputs; the whole design then takes its netlist as given
SYNTH_PART_DIR := build/synth/parts
SYNTH_PART_NETLISTS := $(SYNTH_PART_DIR)/template_error.v
SYNTH_PART_BUDGET := 1.2
SYNTH_AIM_PERIOD ?=
SYNTH_COMMAND = SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_GIVEN="$(SYNTH_PART_NETLISTS)" SYNTH_AIM_PERIOD="$(SYNTH_AIM_PERIOD)" $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_DIR) \
	$(filter-out %/template_error.sv,$(RTL_FILES))

$(SYNTH_PART_DIR)/template_error.v: rtl/template_error.sv $(SYNTH_PART_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH) $(SYNTH_PART_SCRIPT) template_error $(SYNTH_PART_BUDGET) $(@D) $< 2>&1 | tee $(@D)/template_error.log

# Build one module alone with the same budget: PART names it, PART_RTL is its
# source and PART_DIR the output folder
SYNTH_PART_COMMAND = $(SYNTH) $(SYNTH_PART_SCRIPT) $(PART) $(SYNTH_PART_BUDGET) $(PART_DIR) $(PART_RTL)

# Place and route
PNR ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR))
PNR_OPTIONS ?= -no_init -no_splash -exit -threads 4

# Simulation
SIM ?= poppy
SIM_OPTIONS ?= sim --threads 4

# Equivalence of a netlist to the RTL
EQUIV ?= eqcheck
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_OPTIONS ?= --top $(SYNTH_TOP) --clock clk --clock link_clk --constant scan_en=0 --remove-port scan_out \
	$(addprefix --include ,$(RTL_INCLUDE)) --budget 3600 --gatesyn $(SYNTH) --eqcheck $(EQUIV)
EQUIV_COMMAND = python3 tools/equiv.py $(EQUIV_OPTIONS) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	--work $(EQUIV_DIR) --run $(RTL_FILES)

# Check that every tool above is installed
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool >/dev/null 2>&1 || { echo "$$tool is missing"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(SIM) $(EQUIV) found"

.PHONY: check-tools

# Settings of the place-and-route tool that the flow scripts source
export LAYOUT_HOOKS := tools/layout_hooks.tcl
