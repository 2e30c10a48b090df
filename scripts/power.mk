# Power by unit and kind

# Break the power of a sign-off run down by unit and kind, by default the metal-only level's
POWER_RUN ?= $(BUILD)/signoff/hermippe-meco
POWER_DEF ?= $(BUILD)/meco/$(DESIGN).def
POWER_TITLE ?= Power of $(notdir $(POWER_RUN))
POWER_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
POWER_TABLE_COMMAND = python3 scripts/power_breakdown.py --def $(POWER_DEF) $(addprefix --liberty ,$(POWER_LIBERTY))
POWER_OUTPUT ?= $(POWER_RUN)/power_breakdown.rst

power-table:
	$(POWER_TABLE_COMMAND) --table $(POWER_RUN)/power/instances.tsv --title "$(POWER_TITLE)" \
		--output $(POWER_OUTPUT)

# Break down the two-lane derivative's run, with its own DEF and macros
2lane-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(BUILD)/signoff/hermippe-2lane \
		POWER_DEF=$(LEVEL_2LANE_DIR)/base/$(LEVEL_2LANE).def MACROS="$(LEVEL_2LANE_MACROS)"

# Break down the low-power level's run
lp-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(BUILD)/signoff/hermippe-lp \
		POWER_DEF=$(LEVEL_LP_DIR)/base/$(DESIGN).def

# Break down the one-macro derivative's run, with its own DEF and macros
LEVEL_1K_POWER_RUN ?= $(BUILD)/signoff/hermippe-1k
1k-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(LEVEL_1K_POWER_RUN) \
		POWER_DEF=$(LEVEL_1K_DIR)/base/$(LEVEL_1K).def MACROS="$(LEVEL_1K_MACROS)"

# Show that the breakdown reads the run's table and rejects it with one line cut short
# The layout is then given a sleep gate at the root of clk, so that the
# ingest's port registers run behind that gate alone.
POWER_TABLE_DIR ?= $(BUILD)/power_table
POWER_SLEEP_GATE := u_sleep_gate.u_cell
POWER_SLEEP_CLOCK ?= clk
power-table-selftest:
	@mkdir -p $(POWER_TABLE_DIR)
	@echo "Reading the run's table, and the same table with line 1000 cut short"
	$(POWER_TABLE_COMMAND) --table $(POWER_RUN)/power/instances.tsv --title "$(POWER_TITLE)" \
		--output $(POWER_TABLE_DIR)/good.rst > $(POWER_TABLE_DIR)/good.log 2>&1 || \
		{ echo "FAIL: the breakdown rejected the good table"; tail -3 $(POWER_TABLE_DIR)/good.log; exit 1; }
	awk 'NR == 1000 {sub(/\t[^\t]*$$/, "")} {print}' $(POWER_RUN)/power/instances.tsv > $(POWER_TABLE_DIR)/cut.tsv
	@if $(POWER_TABLE_COMMAND) --table $(POWER_TABLE_DIR)/cut.tsv --title "$(POWER_TITLE)" \
			--output $(POWER_TABLE_DIR)/cut.rst > $(POWER_TABLE_DIR)/cut.log 2>&1; then \
		echo "FAIL: the breakdown passed a table with line 1000 cut short"; exit 1; \
	fi
	@grep -q "cut.tsv line 1000: 5 columns, expected 6" $(POWER_TABLE_DIR)/cut.log || \
		{ echo "FAIL: the breakdown did not name line 1000"; tail -3 $(POWER_TABLE_DIR)/cut.log; exit 1; }
	@grep "error:" $(POWER_TABLE_DIR)/cut.log

	@echo "Putting a sleep gate between the $(POWER_SLEEP_CLOCK) port and its tree"
	awk '$$1 == "COMPONENTS" && NF == 3 {print $$1, $$2 + 1, ";"; print "    - $(POWER_SLEEP_GATE) sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;"; next} \
		$$1 == "NETS" && NF == 3 {print $$1, $$2 + 1, ";"; nets = 1; next} \
		nets && $$1 == "-" && $$2 == "$(POWER_SLEEP_CLOCK)" && /\( PIN $(POWER_SLEEP_CLOCK) \)/ { \
			tree = $$0; sub(/^.*\( PIN $(POWER_SLEEP_CLOCK) \) /, "", tree); sub(/ *[+;].*$$/, "", tree); \
			print "    - sleep_$(POWER_SLEEP_CLOCK) ( $(POWER_SLEEP_GATE) GCLK ) " tree " ;"; \
			sub(/\( PIN $(POWER_SLEEP_CLOCK) \) [^+;]*/, "( PIN $(POWER_SLEEP_CLOCK) ) ( $(POWER_SLEEP_GATE) CLK ) "); moved = 1} \
		{print} END {if (!moved) exit 1}' $(POWER_DEF) > $(POWER_TABLE_DIR)/sleep.def
	{ cat $(POWER_RUN)/power/instances.tsv; printf '$(POWER_SLEEP_GATE)\tsg13g2_slgcp_1\t0\t0\t0\t0\n'; } > $(POWER_TABLE_DIR)/sleep.tsv
	$(POWER_TABLE_COMMAND) --def $(POWER_TABLE_DIR)/sleep.def --table $(POWER_TABLE_DIR)/sleep.tsv \
		--title "Sleep gate on $(POWER_SLEEP_CLOCK)" \
		--output $(POWER_TABLE_DIR)/sleep.rst > $(POWER_TABLE_DIR)/sleep.log 2>&1 || \
		{ echo "FAIL: the breakdown rejected the layout with a sleep gate"; tail -3 $(POWER_TABLE_DIR)/sleep.log; exit 1; }
	@grep "^Sleep gate" $(POWER_TABLE_DIR)/sleep.log
	@awk '/^lane [0-3] ingest / && NF == 6 {rows++; if ($$4 != $$5 || $$4 == 0) {print "FAIL: " $$0; bad = 1}} \
		END {if (!rows) {print "FAIL: no ingest row counted"; bad = 1} exit bad}' \
		$(POWER_TABLE_DIR)/sleep.rst || \
		{ echo "FAIL: a flip-flop behind the sleep gate alone is not counted behind a gate"; exit 1; }
	@grep -E "^sleep control +0 +0 +1$$" $(POWER_TABLE_DIR)/sleep.rst || \
		{ echo "FAIL: the sleep gate is not the one clock gate of the sleep control"; exit 1; }
	@grep -E "^(always-on clock tree|clock tree above the units) " $(POWER_TABLE_DIR)/sleep.rst | \
		awk '{print} END {exit NR != 2}' || { echo "FAIL: the clock tree is not split at the sleep gate"; exit 1; }
	@echo "PASS: the breakdown reads the good table, rejects the cut one and counts the flip-flops behind a sleep gate"

# Judge the clock tree's power before routing: run the workload on the
# netlist after the tree, with every net dumped, and price it with wires
# estimated from placement
TRIAL_STAGE ?= cts
TRIAL_DIR = $(BUILD)/trial
TRIAL_TITLE ?= Trial after the $(TRIAL_STAGE) stage
TRIAL_PLUSARGS ?= +case=workload +link_phases=2
trial: $(TRIAL_DIR)/power_breakdown.rst

$(BUILD)/$(TRIAL_STAGE)/$(DESIGN).v: $(BUILD)/$(TRIAL_STAGE)/$(DESIGN).odb flow/netlist.tcl
	NETLIST_STAGE=$(TRIAL_STAGE) $(PNR) $(PNR_OPTIONS) flow/netlist.tcl 2>&1 | tail -1

$(TRIAL_DIR)/instances.tsv: $(BUILD)/$(TRIAL_STAGE)/$(DESIGN).v flow/trial_power.tcl scripts/vcd_rename.py
	@mkdir -p $(@D)
	@echo "Running the workload on the $(TRIAL_STAGE) netlist"
	$(SIM_MODEL_COMMAND) $< tb/hermippe_tb.sv $(SIM_TOP_OPTION) hermippe_tb $(TRIAL_PLUSARGS) \
		$(SIM_VCD_OPTION) $(@D)/raw.vcd > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/workload.log
	python3 scripts/vcd_rename.py $(@D)/raw.vcd $(@D)/workload.vcd
	rm $(@D)/raw.vcd
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_VCD=$(@D)/workload.vcd TRIAL_TABLE=$@.new $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
		flow/trial_power.tcl 2>&1 | tee $(@D)/power.log | tail -12
	rm $(@D)/workload.vcd
	mv $@.new $@

$(TRIAL_DIR)/power_breakdown.rst: POWER_DEF = $(BUILD)/$(TRIAL_STAGE)/$(DESIGN).def
$(TRIAL_DIR)/power_breakdown.rst: $(TRIAL_DIR)/instances.tsv scripts/power_breakdown.py
	$(POWER_TABLE_COMMAND) --table $< \
		--title "$(TRIAL_TITLE)" --output $@

# Price the one-macro derivative's tree before routing in the same way, on
# its own bench and SRAM models
LEVEL_1K_TRIAL_DIR = $(LEVEL_1K_DIR)/trial
LEVEL_1K_TRIAL_STAGE ?= cts
LEVEL_1K_TRIAL_PLUSARGS ?= +case=workload_1k +link_phases=2
LEVEL_1K_TRIAL_NETLIST = $(LEVEL_1K_DIR)/$(LEVEL_1K_TRIAL_STAGE)/$(LEVEL_1K).v
1k-trial: $(LEVEL_1K_TRIAL_DIR)/power_breakdown.rst

$(LEVEL_1K_TRIAL_NETLIST): $(LEVEL_1K_DIR)/$(LEVEL_1K_TRIAL_STAGE)/$(LEVEL_1K).odb flow/netlist.tcl
	$(LEVEL_1K_ENVIRONMENT) NETLIST_STAGE=$(LEVEL_1K_TRIAL_STAGE) $(PNR) $(PNR_OPTIONS) flow/netlist.tcl 2>&1 | tail -1

$(LEVEL_1K_TRIAL_DIR)/instances.tsv: $(LEVEL_1K_TRIAL_NETLIST) $(BENCH_1K_DIR)/hermippe_tb.sv flow/trial_power.tcl \
		scripts/vcd_rename.py
	@mkdir -p $(@D)
	@echo "Running the workload on the $(LEVEL_1K_TRIAL_STAGE) netlist"
	$(ONE_K_SIMULATE) $< $(BENCH_1K_DIR)/hermippe_tb.sv $(SIM_TOP_OPTION) hermippe_tb $(LEVEL_1K_TRIAL_PLUSARGS) \
		$(SIM_VCD_OPTION) $(@D)/raw.vcd > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/workload.log
	python3 scripts/vcd_rename.py $(@D)/raw.vcd $(@D)/workload.vcd
	rm $(@D)/raw.vcd
	$(LEVEL_1K_ENVIRONMENT) TRIAL_STAGE=$(LEVEL_1K_TRIAL_STAGE) TRIAL_VCD=$(@D)/workload.vcd TRIAL_TABLE=$@.new \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/trial_power.tcl 2>&1 | tee $(@D)/power.log | tail -12
	rm $(@D)/workload.vcd
	mv $@.new $@

$(LEVEL_1K_TRIAL_DIR)/power_breakdown.rst: POWER_DEF = $(LEVEL_1K_DIR)/$(LEVEL_1K_TRIAL_STAGE)/$(LEVEL_1K).def
$(LEVEL_1K_TRIAL_DIR)/power_breakdown.rst: MACROS = $(LEVEL_1K_MACROS)
$(LEVEL_1K_TRIAL_DIR)/power_breakdown.rst: $(LEVEL_1K_TRIAL_DIR)/instances.tsv scripts/power_breakdown.py
	$(POWER_TABLE_COMMAND) --table $< --title "Trial after the $(LEVEL_1K_TRIAL_STAGE) stage" --output $@

.PHONY: power-table 2lane-power-table lp-power-table power-table-selftest trial 1k-power-table 1k-trial
