# Case faults of the one-macro derivative

# The derivative's twelve cases are the low-power level's, each clear
# stretched for the 1,024-word macro, with the store probed at the end of
# the clear (frames_1k, resets_1k) and through its boundary sequence
# (tracker_1k). Each case's case.txt says whether it also runs on the
# low-power level's RTL, which takes samples from R + 520 on.
ONE_K_CASE_LIST := workload_1k eco_1k guard_1k probe_1k smoke_1k tracker_1k frames_1k numerics_1k config_1k \
	parser_1k resets_1k gating_1k
ONE_K_COMMA := ,
ONE_K_SPACE := $(subst ,, )
ONE_K_CASES := $(subst $(ONE_K_SPACE),$(ONE_K_COMMA),$(strip $(ONE_K_CASE_LIST)))
ONE_K_FAULT_DIR ?= $(BUILD)/1k_faults
ONE_K_FAULT_OPTIONS = --rtl $(LEVEL_1K_DIR)/rtl --cases $(ONE_K_CASES) --design $(LEVEL_1K_DESIGN) --build $(BUILD) \
	--limits signoff/hermippe_1k.limits.toml --out $(ONE_K_FAULT_DIR) --threads $(THREADS)
ONE_K_INPUTS = $(LEVEL_1K_RTL) $(BENCH_1K_DIR)/hermippe_tb.sv

.PHONY: 1k-cases 1k-cases-check 1k-model-check 1k-bench-run 1k-lp-compare 1k-case-faults 1k-case-faults-selftest

# Write the twelve folders, each checked by the generator
1k-cases:
	python3 tests/make_cases.py $(ONE_K_CASE_LIST)

# Write them again in a scratch folder and require the committed bytes
1k-cases-check:
	python3 tests/make_cases.py --check $(ONE_K_CASE_LIST)

# Hold the model at 512 words to every other four-lane folder, byte for byte
1k-model-check:
	python3 model/hermippe_model.py --self-test
	HERMIPPE_CLEAR_WORDS=1024 python3 model/hermippe_model.py --self-test
	python3 tests/make_cases.py --check $$(python3 -c 'import sys; sys.path.insert(0, "tests"); import make_cases; \
		print(" ".join(name for name in make_cases.BUILDERS if name not in make_cases.ONE_K_BUILDERS))')

# Run the twelve cases on the derivative's RTL with its derived testbench
1k-bench-run: $(ONE_K_INPUTS)
	python3 scripts/case_faults.py bench --all-pass $(ONE_K_FAULT_OPTIONS)

# Run the cases without samples in the derivative's clear on the low-power
# level's RTL with the locked testbench, and list the others with the reason
ONE_K_LP_COMPARED = $(shell grep -l "^Low-power comparison: runs" $(ONE_K_CASE_LIST:%=tests/cases/%/case.txt) | \
	sed 's|tests/cases/\([^/]*\)/case.txt|\1|')
1k-lp-compare: $(BUILD)/$(LEVEL_LP)/rtl/sleep_control.sv
	@for name in $(ONE_K_CASE_LIST); do \
		grep -h "^Low-power comparison:" tests/cases/$$name/case.txt > /dev/null || \
			{ echo "FAIL: tests/cases/$$name/case.txt does not say whether it runs on the low-power RTL"; exit 1; }; \
		sed -n "s/^Low-power comparison: left out/$$name: left out/p" tests/cases/$$name/case.txt; \
	done
	@test -n "$(ONE_K_LP_COMPARED)" || { echo "FAIL: no case runs on the low-power RTL"; exit 1; }
	python3 tests/make_cases.py --lp-compare $(ONE_K_CASE_LIST)
	python3 scripts/case_faults.py lp_compare --all-pass --rtl $(BUILD)/$(LEVEL_LP)/rtl \
		--cases $(subst $(ONE_K_SPACE),$(ONE_K_COMMA),$(strip $(ONE_K_LP_COMPARED))) --design $(LEVEL_LP_DESIGN) \
		--runs-from $(LEVEL_1K_DESIGN) --limits signoff/hermippe_lp.limits.toml --out $(ONE_K_FAULT_DIR) \
		--threads $(THREADS)

# Plant three faults of the store's boundary sequence: the capture of the
# groups to load at step 10, the loads held back nine edges, so that the
# last lands at F + 32, and the loads held back sixteen edges with the gates
# open. Every case but the listed misses must fail.
# A capture at step 10 shows only for a strobe that freezes a RESUME group
# between F + 5 and F + 8 of its boundary, which tracker_1k alone places.
ONE_K_CAPTURE_MISSES := $(subst $(ONE_K_SPACE),$(ONE_K_COMMA),$(filter-out tracker_1k,$(ONE_K_CASE_LIST)))

# The held-back loads show where a load is lost because the lane's clock
# stops before it lands. smoke_1k runs no group in RESUME, and parser_1k and
# resets_1k load only cleared templates, into group 0 of a lane, whose load
# comes first and still lands.
ONE_K_LOAD_MISSES := smoke_1k,parser_1k,resets_1k

# The earliest-start probe needs the loads late with the lane's clock kept
# running: every load held back sixteen edges, so that group 0's lands at
# F + 32, with the sleep gate and the lane gates held open. Only tracker_1k
# starts a frame at the earliest edge the ingest accepts after such a
# boundary.
ONE_K_FIRST_LOAD_MISSES := $(ONE_K_CAPTURE_MISSES)

1k-case-faults: $(ONE_K_INPUTS)
	python3 scripts/case_faults.py capture_at_step_10 --plant capture_at_step_10 --misses $(ONE_K_CAPTURE_MISSES) \
		$(ONE_K_FAULT_OPTIONS)
	python3 scripts/case_faults.py loads_end_f32 --plant loads_end_f32 --misses $(ONE_K_LOAD_MISSES) \
		$(ONE_K_FAULT_OPTIONS)
	python3 scripts/case_faults.py first_load_f32 --plant first_load_f32 --misses $(ONE_K_FIRST_LOAD_MISSES) \
		$(ONE_K_FAULT_OPTIONS)

# Run the check on the unchanged RTL, where every case passes, and require it to fail
1k-case-faults-selftest: $(ONE_K_INPUTS)
	@mkdir -p $(ONE_K_FAULT_DIR)
	@status=0; python3 scripts/case_faults.py unchanged $(ONE_K_FAULT_OPTIONS) > $(ONE_K_FAULT_DIR)/unchanged.log \
		|| status=$$?; \
	cat $(ONE_K_FAULT_DIR)/unchanged.log; \
	if [ $$status -ne 1 ] || ! grep -q "^unchanged: 0 of 12 cases failed" $(ONE_K_FAULT_DIR)/unchanged.log; then \
		echo "FAIL: the case fault check did not fail on the unchanged RTL with every case passing"; exit 1; \
	fi
	@echo "PASS: the case fault check fails on the unchanged RTL"
