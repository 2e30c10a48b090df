# Layout stage inputs

# Hold the inputs of every layout stage to the checksums that the stage last
# ran on, without running a stage: a dry run prints the file list of each
# stage's checksum, and every listed file is checked against the stage's
# checksum file. The ECO and metal-only stages, which restart on dates, are
# held to the release's commit.
STAGE_INPUTS_DIR := $(BUILD)/stage_inputs
STAGE_INPUTS_RELEASE ?= d103a69
STAGE_INPUTS_ECO := eco/outlier_guard.patch eco/guard_off.patch flow/eco.tcl flow/eco_common.tcl flow/meco.tcl \
	flow/reports.tcl flow/settings.tcl scripts/merge_gds.py scripts/part_cells.py $(SYNTH_PART_SCRIPT)

.PHONY: stage-inputs stage-input-lists stage-inputs-selftest

# Print the checksum commands of this level's stages
stage-input-lists:
	@$(MAKE) --no-print-directory -n $(SYNTH_DIR)/inputs.sha256 \
		$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES) $(if $(filter route_eco,$(FINAL_STAGE)),route_eco),$(BUILD)/$(stage)/inputs.sha256) \
		$(BUILD)/gds/inputs.sha256 | grep '^sha256sum '

stage-inputs:
	@mkdir -p $(STAGE_INPUTS_DIR)
	$(MAKE) -s --no-print-directory stage-input-lists > $(STAGE_INPUTS_DIR)/base.txt
	$(MAKE) -s --no-print-directory level-125-stage-input-lists > $(STAGE_INPUTS_DIR)/$(LEVEL_125).txt
	$(MAKE) -s --no-print-directory level-2lane-stage-input-lists > $(STAGE_INPUTS_DIR)/$(LEVEL_2LANE).txt
	python3 scripts/stage_inputs.py $(addprefix $(STAGE_INPUTS_DIR)/,base.txt $(LEVEL_125).txt $(LEVEL_2LANE).txt) \
		--release $(STAGE_INPUTS_RELEASE) --release-files $(STAGE_INPUTS_ECO)

# Show that the check fails on a stage whose recorded checksum no longer
# matches its file, and on a stage whose file list has grown
stage-inputs-selftest:
	@mkdir -p $(STAGE_INPUTS_DIR)/selftest
	sed '1s/^./0/; 1s/^00/11/' $(BUILD)/floorplan/inputs.sha256 > $(STAGE_INPUTS_DIR)/selftest/changed.sha256
	echo "sha256sum flow/settings.tcl flow/floorplan.tcl > $(STAGE_INPUTS_DIR)/selftest/changed.sha256.new" \
		> $(STAGE_INPUTS_DIR)/selftest/changed.txt
	@if python3 scripts/stage_inputs.py $(STAGE_INPUTS_DIR)/selftest/changed.txt > $(STAGE_INPUTS_DIR)/selftest/changed.log 2>&1; then \
		echo "FAIL: the check passed a changed checksum"; exit 1; fi
	@grep "^FAIL" $(STAGE_INPUTS_DIR)/selftest/changed.log
	echo "sha256sum flow/settings.tcl flow/floorplan.tcl README.rst > $(BUILD)/floorplan/inputs.sha256.new" \
		> $(STAGE_INPUTS_DIR)/selftest/grown.txt
	@if python3 scripts/stage_inputs.py $(STAGE_INPUTS_DIR)/selftest/grown.txt > $(STAGE_INPUTS_DIR)/selftest/grown.log 2>&1; then \
		echo "FAIL: the check passed a grown file list"; exit 1; fi
	@grep "^FAIL" $(STAGE_INPUTS_DIR)/selftest/grown.log
	@echo "PASS: the stage input check rejects a changed checksum and a grown file list"
