# Own checks

include tools/sim.mk

DESIGN ?= hermippe
BUILD ?= build

# NETLIST and DATABASE are taken by the layout flow, so the checks read their own
CHECK_NETLIST ?= $(BUILD)/detail_place/$(DESIGN).v
CHECK_DATABASE ?= $(BUILD)/cts/$(DESIGN).odb
SCAN_REFERENCE ?= $(BUILD)/scan_stitch/$(DESIGN).def
CLOCK_SKEW_LIMIT ?= 0.425
CLOCK_SRAM_SKEW_LIMIT ?=
CLOCK_MACRO_LEAD ?= 0.5

CHECK_DIR ?= $(BUILD)
SCAN_CHECK_DIR = $(CHECK_DIR)/check_scan
XRESET_CHECK_DIR = $(CHECK_DIR)/check_xreset
CLOCK_CHECK_DIR = $(CHECK_DIR)/check_clock
ERROR_CHECK_DIR = $(CHECK_DIR)/check_error
ERROR_STAGE ?= detail_route

SIM_SETTINGS = SIMULATE="$(SIM_MODEL_COMMAND)" TOP_OPTION="$(SIM_TOP_OPTION)" FILE_OPTION="$(SIM_FILE_OPTION)"
RTL_SIM_FILES = $(addprefix $(SIM_INCLUDE_OPTION),$(RTL_INCLUDE)) $(RTL_FILES)

.PHONY: clock-corners own-checks check-scan check-scan-selftest check-xreset check-xreset-selftest check-clock check-clock-selftest \
	check-error-arrival check-error-arrival-selftest

own-checks: check-scan check-scan-selftest check-xreset check-xreset-selftest check-clock check-clock-selftest
	@echo "own-checks: all checks passed"

# Flush every scan chain with patterns and hold the order to the stitched layout
check-scan: $(CHECK_NETLIST) $(SCAN_REFERENCE)
	@$(SIM_SETTINGS) scripts/check_scan.sh $(CHECK_NETLIST) $(SCAN_REFERENCE) $(SCAN_CHECK_DIR)

$(BUILD)/scan_stitch/$(DESIGN).def: $(BUILD)/scan_stitch/$(DESIGN).odb

# Show that the check rejects a cut chain, two exchanged flip-flops and a
# reset synchronizer whose scan bypass is gone
check-scan-selftest: $(CHECK_NETLIST) $(SCAN_REFERENCE)
	@mkdir -p $(SCAN_CHECK_DIR)/selftest
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --arguments $(SCAN_CHECK_DIR)/selftest/lengths.f \
		--order $(SCAN_CHECK_DIR)/selftest/chains.txt > /dev/null
	@for mutant in break swap bypass; do \
		python3 scripts/netlist_mutant.py $(CHECK_NETLIST) $(SCAN_CHECK_DIR)/selftest/$$mutant.v --mutant $$mutant \
			--order $(SCAN_CHECK_DIR)/selftest/chains.txt --chain 5 || exit 1; \
		if $(SIM_SETTINGS) scripts/check_scan.sh $(SCAN_CHECK_DIR)/selftest/$$mutant.v $(SCAN_REFERENCE) \
				$(SCAN_CHECK_DIR)/selftest/$$mutant > $(SCAN_CHECK_DIR)/selftest/$$mutant.log 2>&1; then \
			echo "FAIL: the scan check passed the $$mutant mutant"; exit 1; \
		fi; \
		grep -E "^FAIL|SCAN SHIFT FAILED|took" $(SCAN_CHECK_DIR)/selftest/$$mutant.log; \
	done
	@grep -q "^FAIL netlist chain 5" $(SCAN_CHECK_DIR)/selftest/break.log && \
		grep -q "SCAN SHIFT FAILED" $(SCAN_CHECK_DIR)/selftest/break/shift.log || \
		{ echo "FAIL: the cut chain was not found by both trace and shift"; exit 1; }
	@grep -q "^FAIL chain 5: position" $(SCAN_CHECK_DIR)/selftest/swap.log || \
		{ echo "FAIL: the exchanged flip-flops were not named"; exit 1; }
	@grep -q "SCAN TRACE PASSED" $(SCAN_CHECK_DIR)/selftest/bypass/trace.log && \
		grep -q "SCAN SHIFT FAILED" $(SCAN_CHECK_DIR)/selftest/bypass/shift.log || \
		{ echo "FAIL: the missing reset bypass was not found by the shift"; exit 1; }
	@echo "PASS: the scan check rejects a cut chain, exchanged flip-flops and a missing reset bypass"

# Reset the netlist and the RTL from X and look for unknown outputs
check-xreset: $(CHECK_NETLIST)
	@$(SIM_SETTINGS) scripts/check_xreset.sh netlist $(XRESET_CHECK_DIR) $(CHECK_NETLIST)
	@$(SIM_SETTINGS) scripts/check_xreset.sh rtl $(XRESET_CHECK_DIR) $(RTL_SIM_FILES)

# Show that the check rejects an output register without reset that holds its value
check-xreset-selftest: $(CHECK_NETLIST)
	@mkdir -p $(XRESET_CHECK_DIR)/selftest
	python3 scripts/netlist_mutant.py $(CHECK_NETLIST) $(XRESET_CHECK_DIR)/selftest/unreset.v \
		--mutant unreset --port "corrected0_sample[0]"
	@if $(SIM_SETTINGS) scripts/check_xreset.sh unreset $(XRESET_CHECK_DIR)/selftest \
			$(XRESET_CHECK_DIR)/selftest/unreset.v > $(XRESET_CHECK_DIR)/selftest/check.log 2>&1; then \
		echo "FAIL: the reset check passed an output register without reset"; exit 1; \
	fi
	@grep -q "^unknown: corrected0_sample\[0\]" $(XRESET_CHECK_DIR)/selftest/check.log || \
		{ echo "FAIL: the reset check did not name corrected0_sample[0]"; exit 1; }
	@grep "^unknown" $(XRESET_CHECK_DIR)/selftest/check.log
	@echo "PASS: the reset check rejects an output register without reset"

# Report insertion delay and skew of clk at the registers and SRAMs
check-clock: $(CHECK_DATABASE)
	@mkdir -p $(CLOCK_CHECK_DIR)
	CLOCK_DATABASE=$(CHECK_DATABASE) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SRAM_SKEW_LIMIT=$(CLOCK_SRAM_SKEW_LIMIT) \
		CLOCK_MACRO_LEAD=$(CLOCK_MACRO_LEAD) $(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_CHECK_DIR)/clock.rpt | \
		grep -E "^(Section|FAIL|CLOCK|  port)|clock pins, insertion|_CLK  "
	@grep -q "^CLOCK REPORT PASSED" $(CLOCK_CHECK_DIR)/clock.rpt

# Report both clocks of each routed revision at every corner, on the views' parasitics
clock-corners: $(foreach revision,base eco,$(foreach corner,slow typ fast,$(BUILD)/views/$(revision)/clock.$(corner).rpt))

$(BUILD)/views/base/clock.%.rpt: $(BUILD)/views/base/$(DESIGN).%.spef scripts/clock_report.tcl
	CLOCK_DATABASE=$(BUILD)/detail_route/$(DESIGN).odb CLOCK_CORNER=$* CLOCK_SPEF=$< CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }
	@grep -E "^Read|clock pins, insertion" $@

$(BUILD)/views/eco/clock.%.rpt: $(BUILD)/views/eco/$(DESIGN).%.spef scripts/clock_report.tcl
	CLOCK_DATABASE=$(BUILD)/eco/$(DESIGN).odb CLOCK_CORNER=$* CLOCK_SPEF=$< CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }
	@grep -E "^Read|clock pins, insertion" $@

# Show that the report fails on a skew bound of zero
check-clock-selftest: $(CHECK_DATABASE)
	@mkdir -p $(CLOCK_CHECK_DIR)
	@if CLOCK_DATABASE=$(CHECK_DATABASE) CLOCK_SKEW_LIMIT=0 $(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl \
			> $(CLOCK_CHECK_DIR)/zero_bound.rpt 2>&1; then \
		echo "FAIL: the clock report passed a skew bound of zero"; exit 1; \
	fi
	@grep -q "^FAIL registers: skew" $(CLOCK_CHECK_DIR)/zero_bound.rpt || \
		{ echo "FAIL: the clock report did not name the register skew"; exit 1; }
	@grep "^FAIL" $(CLOCK_CHECK_DIR)/zero_bound.rpt
	@echo "PASS: the clock report rejects a skew bound of zero"

# Hold the latest bit of each lane's d to its budget
check-error-arrival: $(BUILD)/$(ERROR_STAGE)/$(DESIGN).odb
	@mkdir -p $(ERROR_CHECK_DIR)
	CHECK_STAGE=$(ERROR_STAGE) $(PNR) $(PNR_OPTIONS) scripts/check_error_arrival.tcl 2>&1 | \
		tee $(ERROR_CHECK_DIR)/$(ERROR_STAGE).rpt | grep -E "^(PASS|FAIL|Timing)"
	@grep -q "^PASS the error arrival check" $(ERROR_CHECK_DIR)/$(ERROR_STAGE).rpt

# Show that the check fails on a budget of 2 ns
check-error-arrival-selftest: $(BUILD)/$(ERROR_STAGE)/$(DESIGN).odb
	@mkdir -p $(ERROR_CHECK_DIR)
	@if CHECK_STAGE=$(ERROR_STAGE) ERROR_BUDGET=2.0 $(PNR) $(PNR_OPTIONS) scripts/check_error_arrival.tcl \
			> $(ERROR_CHECK_DIR)/short_budget.rpt 2>&1; then \
		echo "FAIL: the error arrival check passed a budget of 2 ns"; exit 1; \
	fi
	@grep -q "^FAIL lane 3" $(ERROR_CHECK_DIR)/short_budget.rpt || \
		{ echo "FAIL: the error arrival check did not name lane 3"; exit 1; }
	@grep "^FAIL" $(ERROR_CHECK_DIR)/short_budget.rpt
	@echo "PASS: the error arrival check rejects a budget of 2 ns"
