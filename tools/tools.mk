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
SYNTH_COMMAND = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_DIR) $(RTL_FILES)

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

# Netlist update of the ECO, which the ECO flow script sources
export ECO_HOOKS := tools/eco_hooks.tcl
