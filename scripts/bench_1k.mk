# Benches of the one-macro derivative

# The derivative runs the locked testbench, reset top and scan-shift top with
# its own module name. The clear of 1,024 words moves clear_done to R + 1,032,
# so the testbench's clear and the reset top's checked edges grow with it,
# the latter keeping its margin of 120 edges past clear_done.
BENCH_1K_DIR := $(LEVEL_1K_DIR)/tb
BENCH_1K_NAMES := hermippe_tb reset_x_tb scan_shift_tb
BENCH_1K_FILES := $(BENCH_1K_NAMES:%=$(BENCH_1K_DIR)/%.sv)
BENCH_1K_hermippe_tb := --param CLEAR_EDGES=1032
BENCH_1K_reset_x_tb := --param CHECKED_EDGES=1152
BENCH_1K_scan_shift_tb :=
bench_1k_options = --top hermippe=$(LEVEL_1K) $(BENCH_1K_$(1))

.PHONY: 1k-bench 1k-bench-check 1k-bench-check-selftest

# Write the three derived tops
1k-bench: $(BENCH_1K_FILES)

$(BENCH_1K_DIR)/%.sv: tb/%.sv scripts/derive_bench.py scripts/bench_1k.mk
	python3 scripts/derive_bench.py derive $< $@ $(call bench_1k_options,$*)

# Hold each derived top to its locked source, line by line
1k-bench-check: $(BENCH_1K_FILES)
	@status=0; $(foreach name,$(BENCH_1K_NAMES),python3 scripts/derive_bench.py check tb/$(name).sv \
		$(BENCH_1K_DIR)/$(name).sv $(call bench_1k_options,$(name)) || status=1;) exit $$status

# Show that the check fails on a copy with one more changed line, and on one
# that keeps the locked clear
BENCH_1K_SELFTEST := $(BENCH_1K_DIR)/selftest
1k-bench-check-selftest: $(BENCH_1K_DIR)/hermippe_tb.sv
	@mkdir -p $(BENCH_1K_SELFTEST)
	sed 's/^\(  localparam int RELEASE_EDGES = \)2;$$/\13;/' $< > $(BENCH_1K_SELFTEST)/other_line.sv
	sed 's/^\(  localparam int CLEAR_EDGES = \)1032;$$/\1520;/' $< > $(BENCH_1K_SELFTEST)/locked_clear.sv
	@for copy in other_line locked_clear; do \
		if cmp -s $< $(BENCH_1K_SELFTEST)/$$copy.sv; then echo "FAIL: the $$copy copy was not changed"; exit 1; fi; \
		if python3 scripts/derive_bench.py check tb/hermippe_tb.sv $(BENCH_1K_SELFTEST)/$$copy.sv \
				$(call bench_1k_options,hermippe_tb) > $(BENCH_1K_SELFTEST)/$$copy.log 2>&1; then \
			echo "FAIL: the bench check passed the $$copy copy"; exit 1; \
		fi; \
		grep "^FAIL" $(BENCH_1K_SELFTEST)/$$copy.log; \
	done
	@grep -q "RELEASE_EDGES = 3" $(BENCH_1K_SELFTEST)/other_line.log && \
		grep -q "should read 'localparam int CLEAR_EDGES = 1032;'" $(BENCH_1K_SELFTEST)/locked_clear.log || \
		{ echo "FAIL: the bench check did not name the changed lines"; exit 1; }
	@echo "PASS: the bench check rejects another changed line and the locked clear"

# Reset and scan checks of the derivative, on its netlist and RTL with the
# derived tops. The netlists hold the 1024x64 template macro in place of the
# 512x64 one.
ONE_K_STAGE ?= detail_place
ONE_K_NETLIST ?= $(LEVEL_1K_DIR)/$(ONE_K_STAGE)/$(LEVEL_1K).v
ONE_K_SCAN_REFERENCE ?= $(LEVEL_1K_DIR)/scan_stitch/$(LEVEL_1K).def
ONE_K_CHECK_DIR ?= $(LEVEL_1K_DIR)/checks
ONE_K_RTL_FILES = $(LEVEL_1K_RTL_FILES)
ONE_K_RTL_SIM_FILES = $(SIM_INCLUDE_OPTION)$(LEVEL_1K_DIR)/rtl $(ONE_K_RTL_FILES)
ONE_K_TIMEOUT ?= 600
ONE_K_SIM_MODELS = $(filter-out %/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(SIM_KIT_MODELS)) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
ONE_K_SIMULATE = timeout $(ONE_K_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_GATE_OPTIONS) $(ONE_K_SIM_MODELS)

.PHONY: own-checks-1k check-scan-1k check-scan-1k-selftest check-xreset-1k check-xreset-1k-selftest 1k-xreset-unreset

own-checks-1k: check-scan-1k check-scan-1k-selftest check-xreset-1k check-xreset-1k-selftest
	@echo "own-checks-1k: all checks passed"

# Reset from X and judge every output through the longer clear
define one_k_xreset
	@mkdir -p $(2)
	@echo "Simulating the reset of the derivative's $(1) from X"
	@$(ONE_K_SIMULATE) $(3) $(BENCH_1K_DIR)/reset_x_tb.sv $(SIM_TOP_OPTION) reset_x_tb > $(2)/$(1).log 2>&1 || true
	@grep -E "^(unknown|not zero|Checked|Released|RESET X|ERROR)|rror" $(2)/$(1).log | head -40 || true
	@grep -q "^Checked [0-9]* output bits at 1152 edges" $(2)/$(1).log || \
		{ echo "RESET CHECK FAILED on the derivative's $(1): not 1152 edges checked"; exit 1; }
	@grep -q "^RESET X CHECK PASSED" $(2)/$(1).log || { echo "RESET CHECK FAILED on the derivative's $(1)"; exit 1; }
	@echo "RESET CHECK PASSED on the derivative's $(1)"
endef

check-xreset-1k: $(ONE_K_NETLIST) $(BENCH_1K_DIR)/reset_x_tb.sv $(LEVEL_1K_DIR)/rtl/sram_1024x64.sv
	$(call one_k_xreset,netlist,$(ONE_K_CHECK_DIR)/check_xreset,$(ONE_K_NETLIST))
	$(call one_k_xreset,rtl,$(ONE_K_CHECK_DIR)/check_xreset,$(ONE_K_RTL_SIM_FILES))

# Show that the check rejects an output register without reset that holds its value
ONE_K_XRESET_SELFTEST = $(ONE_K_CHECK_DIR)/check_xreset/selftest
check-xreset-1k-selftest: $(ONE_K_NETLIST) $(BENCH_1K_DIR)/reset_x_tb.sv
	@mkdir -p $(ONE_K_XRESET_SELFTEST)
	python3 scripts/netlist_mutant.py $(ONE_K_NETLIST) $(ONE_K_XRESET_SELFTEST)/unreset.v --top $(LEVEL_1K) \
		--mutant unreset --port "corrected0_sample[0]"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory 1k-xreset-unreset > $(ONE_K_XRESET_SELFTEST)/check.log 2>&1; then \
		echo "FAIL: the reset check passed an output register without reset"; exit 1; \
	fi
	@grep -q "^unknown: corrected0_sample\[0\]" $(ONE_K_XRESET_SELFTEST)/check.log || \
		{ echo "FAIL: the reset check did not name corrected0_sample[0]"; exit 1; }
	@grep "^unknown" $(ONE_K_XRESET_SELFTEST)/check.log
	@echo "PASS: the derivative's reset check rejects an output register without reset"

1k-xreset-unreset:
	$(call one_k_xreset,unreset,$(ONE_K_XRESET_SELFTEST),$(ONE_K_XRESET_SELFTEST)/unreset.v)

# Trace the chains against the stitched layout, then flush each with patterns
define one_k_scan
	@mkdir -p $(2)
	@echo "Tracing the scan chains of $(1)"
	@python3 scripts/scan_chains.py $(1) --top $(LEVEL_1K) --reference $(ONE_K_SCAN_REFERENCE) \
		--arguments $(2)/lengths.f --order $(2)/chains.txt > $(2)/trace.log 2>&1 || true
	@grep -E "^(Chain|FAIL|SCAN|Traceback)" $(2)/trace.log || true
	@echo "Simulating the shift of $(1)"
	@$(ONE_K_SIMULATE) $(1) $(BENCH_1K_DIR)/scan_shift_tb.sv $(SIM_TOP_OPTION) scan_shift_tb \
		$(SIM_FILE_OPTION) $(2)/lengths.f > $(2)/shift.log 2>&1 || true
	@grep -E "^chain [0-9]+: edge" $(2)/shift.log | head -8 || true
	@grep -E "^chain [0-9]+: [0-9]+ flip-flops|SCAN SHIFT|ERROR|rror" $(2)/shift.log || true
	@grep -q "^SCAN TRACE PASSED" $(2)/trace.log && grep -q "^SCAN SHIFT PASSED" $(2)/shift.log || \
		{ echo "SCAN CHECK FAILED on $(1)"; exit 1; }
	@echo "SCAN CHECK PASSED on $(1)"
endef

check-scan-1k: $(ONE_K_NETLIST) $(ONE_K_SCAN_REFERENCE) $(BENCH_1K_DIR)/scan_shift_tb.sv
	$(call one_k_scan,$(ONE_K_NETLIST),$(ONE_K_CHECK_DIR)/check_scan)

# Show that the check rejects a cut chain, two exchanged flip-flops and a
# reset synchronizer whose scan bypass is gone
ONE_K_SCAN_SELFTEST = $(ONE_K_CHECK_DIR)/check_scan/selftest
check-scan-1k-selftest: $(ONE_K_NETLIST) $(ONE_K_SCAN_REFERENCE) $(BENCH_1K_DIR)/scan_shift_tb.sv
	@mkdir -p $(ONE_K_SCAN_SELFTEST)
	python3 scripts/scan_chains.py $(ONE_K_NETLIST) --top $(LEVEL_1K) \
		--arguments $(ONE_K_SCAN_SELFTEST)/lengths.f --order $(ONE_K_SCAN_SELFTEST)/chains.txt > /dev/null
	@for mutant in break swap bypass; do \
		python3 scripts/netlist_mutant.py $(ONE_K_NETLIST) $(ONE_K_SCAN_SELFTEST)/$$mutant.v --top $(LEVEL_1K) \
			--mutant $$mutant --order $(ONE_K_SCAN_SELFTEST)/chains.txt --chain 5 || exit 1; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-1k ONE_K_NETLIST=$(ONE_K_SCAN_SELFTEST)/$$mutant.v \
				ONE_K_CHECK_DIR=$(ONE_K_SCAN_SELFTEST)/$$mutant > $(ONE_K_SCAN_SELFTEST)/$$mutant.log 2>&1; then \
			echo "FAIL: the scan check passed the $$mutant mutant"; exit 1; \
		fi; \
		grep -E "^FAIL|SCAN SHIFT FAILED" $(ONE_K_SCAN_SELFTEST)/$$mutant.log; \
	done
	@grep -q "^FAIL netlist chain 5" $(ONE_K_SCAN_SELFTEST)/break.log && \
		grep -q "SCAN SHIFT FAILED" $(ONE_K_SCAN_SELFTEST)/break/check_scan/shift.log || \
		{ echo "FAIL: the cut chain was not found by both trace and shift"; exit 1; }
	@grep -q "^FAIL chain 5: position" $(ONE_K_SCAN_SELFTEST)/swap.log || \
		{ echo "FAIL: the exchanged flip-flops were not named"; exit 1; }
	@grep -q "SCAN TRACE PASSED" $(ONE_K_SCAN_SELFTEST)/bypass/check_scan/trace.log && \
		grep -q "SCAN SHIFT FAILED" $(ONE_K_SCAN_SELFTEST)/bypass/check_scan/shift.log || \
		{ echo "FAIL: the missing reset bypass was not found by the shift"; exit 1; }
	@echo "PASS: the derivative's scan check rejects a cut chain, exchanged flip-flops and a missing reset bypass"
