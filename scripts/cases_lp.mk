# Case faults of the low-power level

# Hold the level's own cases to four faults, each making one wake of the
# sleep gate come one edge late: a sample, a strobe or a write that finds the
# block asleep opens the core clock only through its unit's awake flag, or the
# flags reset to 0, so that the clock stops in reset and starts an edge after
# R. Five more faults let every lane, or lane 0, 1, 2 or 3 alone, go quiet
# while its gap count still runs. Every case must fail on each fault but the
# listed misses, whose outputs cannot show that fault.
LP_FAULT_DIR ?= $(BUILD)/lp_faults
LP_FAULT_RTL = $(BUILD)/$(LEVEL_LP)/rtl
LP_FAULT_CASES := workload_lp,eco_lp,guard_lp,probe_lp,smoke_lp,tracker_lp,frames_lp,numerics_lp,config_lp,parser_lp,resets_lp,gating_lp
LP_FAULT_OPTIONS = --rtl $(LP_FAULT_RTL) --cases $(LP_FAULT_CASES) --design designs/hermippe-lp.json \
	--limits signoff/hermippe_lp.limits.toml --out $(LP_FAULT_DIR) --threads $(THREADS)

# workload_lp and smoke_lp miss the late write: the workload's writes land in
# mid-frame while the block is awake, and smoke sends no packet. eco_lp and
# guard_lp miss the late reset: no burst crosses the end of their clear, and
# they write every group's step and blank length before their first frame.
LP_FILE_MISSES := workload_lp,smoke_lp
LP_RESET_MISSES := eco_lp,guard_lp

# A lane that goes quiet early shows only where it runs last and alone, and
# elsewhere another lane's awake flag keeps its gap count running. frames_lp
# runs every lane alone. numerics_lp ends on short frames of lane 3 alone, and
# tracker_lp ends its full frames with lane 3 at least three cycles after the
# others, so both also catch lane 3.
LP_QUIET_MISSES := workload_lp,eco_lp,guard_lp,probe_lp,smoke_lp,tracker_lp,numerics_lp,config_lp,parser_lp,resets_lp,gating_lp
LP_LANE3_QUIET_MISSES := workload_lp,eco_lp,guard_lp,probe_lp,smoke_lp,config_lp,parser_lp,resets_lp,gating_lp

.PHONY: lp-case-faults lp-case-faults-selftest

lp-case-faults: $(BUILD)/$(LEVEL_LP)/rtl/sleep_control.sv
	python3 scripts/case_faults.py lane_wake_late --plant lane_wake_late $(LP_FAULT_OPTIONS)
	python3 scripts/case_faults.py tracker_wake_late --plant tracker_wake_late $(LP_FAULT_OPTIONS)
	python3 scripts/case_faults.py file_wake_late --plant file_wake_late --misses $(LP_FILE_MISSES) $(LP_FAULT_OPTIONS)
	python3 scripts/case_faults.py reset_wake_late --plant reset_wake_late --misses $(LP_RESET_MISSES) \
		$(LP_FAULT_OPTIONS)
	python3 scripts/case_faults.py lanes_quiet_early --plant lanes_quiet_early $(LP_FAULT_OPTIONS)
	for lane in 0 1 2; do \
		python3 scripts/case_faults.py lane$${lane}_quiet_early --plant lane$${lane}_quiet_early \
			--misses $(LP_QUIET_MISSES) $(LP_FAULT_OPTIONS) || exit 1; \
	done
	python3 scripts/case_faults.py lane3_quiet_early --plant lane3_quiet_early --misses $(LP_LANE3_QUIET_MISSES) \
		$(LP_FAULT_OPTIONS)

# Run the check on the unchanged RTL, where every case passes, and require it to fail
lp-case-faults-selftest: $(BUILD)/$(LEVEL_LP)/rtl/sleep_control.sv
	@mkdir -p $(LP_FAULT_DIR)
	@status=0; python3 scripts/case_faults.py unchanged $(LP_FAULT_OPTIONS) > $(LP_FAULT_DIR)/unchanged.log \
		|| status=$$?; \
	cat $(LP_FAULT_DIR)/unchanged.log; \
	if [ $$status -ne 1 ] || ! grep -q "^unchanged: 0 of 12 cases failed" $(LP_FAULT_DIR)/unchanged.log; then \
		echo "FAIL: the case fault check did not fail on the unchanged RTL with every case passing"; exit 1; \
	fi
	@echo "PASS: the case fault check fails on the unchanged RTL"
