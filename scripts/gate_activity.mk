# Gate activity

# Count the open edges of the sleep gate and of every lane gate in RTL
# simulation of each case, and hold them edge for edge to the model of the
# sleep rules. A gate held open too long changes no trace, so only this check
# can see it.
GATE_ACTIVITY_DIR ?= $(BUILD)/gate_activity
GATE_ACTIVITY_SETTINGS = TOP_OPTION="$(SIM_TOP_OPTION)" INCLUDE_OPTION="$(SIM_INCLUDE_OPTION)"
GATE_ACTIVITY_LP = SIMULATE="$(SIM_MODEL_COMMAND)" $(GATE_ACTIVITY_SETTINGS) python3 scripts/gate_activity.py \
	--design $(LEVEL_LP_DESIGN) --rtl $(LEVEL_LP_DIR)/rtl --label "the low-power level"

# The derivative runs on its own macro models and derived testbench
GATE_ACTIVITY_1K = SIMULATE="$(SIM) $(SIM_OPTIONS) $(SIM_GATE_OPTIONS) $(ONE_K_SIM_MODELS)" $(GATE_ACTIVITY_SETTINGS) \
	python3 scripts/gate_activity.py --design $(LEVEL_1K_DESIGN) --rtl $(LEVEL_1K_DIR)/rtl \
	--bench $(BENCH_1K_DIR)/hermippe_tb.sv --clear-words 1024 --label "the one-macro derivative"

GATE_ACTIVITY_PLANTS := file_awake_stuck lane3_servo_busy_stuck

.PHONY: gate-activity-lp gate-activity-1k gate-activity-selftest

# Run the low-power level's twelve cases
gate-activity-lp: $(LEVEL_LP_RTL)
	$(GATE_ACTIVITY_LP) --out $(GATE_ACTIVITY_DIR)/lp

# Run the derivative's twelve cases on its RTL and derived testbench
gate-activity-1k: 1k-rtl 1k-bench
	$(GATE_ACTIVITY_1K) --out $(GATE_ACTIVITY_DIR)/1k

# Plant a file awake flag stuck at 1 and lane 3's servo busy stuck at 1, and
# require the check to fail on each, naming the gate
gate-activity-selftest: $(LEVEL_LP_RTL)
	@mkdir -p $(GATE_ACTIVITY_DIR)/selftest
	@for plant in $(GATE_ACTIVITY_PLANTS); do \
		echo "Planting $$plant"; \
		status=0; $(GATE_ACTIVITY_LP) --plant $$plant --out $(GATE_ACTIVITY_DIR)/selftest/$$plant \
			> $(GATE_ACTIVITY_DIR)/selftest/$$plant.log 2>&1 || status=$$?; \
		grep -E "^(planted|FAIL|ERROR|GATE ACTIVITY)" $(GATE_ACTIVITY_DIR)/selftest/$$plant.log | head -8; \
		if [ $$status -ne 1 ]; then echo "FAIL: the gate activity check did not fail on $$plant"; exit 1; fi; \
	done
	@grep -q "^FAIL [a-z0-9_]* repetition [0-9]*: sleep gate" $(GATE_ACTIVITY_DIR)/selftest/file_awake_stuck.log || \
		{ echo "FAIL: the check did not name the sleep gate for the stuck file awake flag"; exit 1; }
	@grep -q "^FAIL [a-z0-9_]* repetition [0-9]*: lane 3 gate" \
		$(GATE_ACTIVITY_DIR)/selftest/lane3_servo_busy_stuck.log || \
		{ echo "FAIL: the check did not name lane 3's gate for its stuck servo busy term"; exit 1; }
	@for plant in $(GATE_ACTIVITY_PLANTS); do \
		echo "$$plant fails $$(grep -c '^FAIL' $(GATE_ACTIVITY_DIR)/selftest/$$plant.log) gate counts in" \
			"$$(grep '^FAIL' $(GATE_ACTIVITY_DIR)/selftest/$$plant.log | cut -d' ' -f2 | sort -u | wc -l) cases"; \
	done
	@echo "PASS: the gate activity check fails on a stuck file awake flag and on lane 3's stuck servo busy term"
