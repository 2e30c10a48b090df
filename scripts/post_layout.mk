# Post-layout reports on sign-off's basis

# Each level's saved final database is timed in one session per mode and
# corner, with the kit's library (revision 0.1.4) on the wires that the
# view build extracts as sign-off does, and compared with the level's
# sign-off run. The sessions rerun on every call, since nothing tells make
# when the view build has refreshed the wires.
POST_LAYOUT_DIR ?= $(BUILD)/post_layout
POST_LAYOUT_WINDOW ?= 3.0
POST_LAYOUT_ERROR_BUDGET ?= 4.0

# Hold d to its budget on the levels whose final checks hold it there
# The ECO revision and the metal-only level keep the base's placement with
# the outlier guard patched in, and their d is reported only.
POST_LAYOUT_ERROR_HELD ?= base $(LEVEL_125) $(LEVEL_2LANE) $(LEVEL_LP) $(LEVEL_1K)
POST_LAYOUT_COMPARED ?= slow fast

# Fail a level whose group differs from sign-off's by more than 0.02 ns
POST_LAYOUT_TOLERANCE ?= 0.02
POST_LAYOUT_WIRES ?=

# Time with sign-off's library, and hold every session to its revision
POST_LAYOUT_BASIS ?= signoff
POST_LAYOUT_REVISION := 0.1.4

# Take each clock's reference register from the level's sign-off run: $(1) level, $(2) mode, $(3) corner
post_layout_references = $(post_layout_signoff_$(1))/timing/$(2)/$(post_layout_signoff_corner_$(3))/sta.tsv

# Take a level's wires from POST_LAYOUT_WIRES where it names a folder
post_layout_wires = $(if $(POST_LAYOUT_WIRES),$(POST_LAYOUT_WIRES)/$(call post_layout_design,$(1)).$(2).spef,$(call post_layout_spef,$(1),$(2)))

# Drop the lines in which the router names itself from a session's log: $(1) raw log, $(2) log
post_layout_log = sed -e '/^generated-by:/d' -e 's/ generated-by: .*//' $(1) > $(2); rm -f $(1)

.PHONY: post-layout post-layout-selftest $(foreach level,$(POST_LAYOUT_LEVELS),post-layout-$(level) post-layout-wires-$(level))

post-layout: $(addprefix post-layout-,$(POST_LAYOUT_LEVELS))

# Check that every corner's wires of a level are on sign-off's basis
define post_layout_wires_rule
post-layout-wires-$(1):
	@mkdir -p $(POST_LAYOUT_DIR)/$(1)
	@tclsh scripts/post_layout_wires.tcl $(foreach corner,$(POST_LAYOUT_CORNERS),$(corner) $(call post_layout_wires,$(1),$(corner))) \
		> $(POST_LAYOUT_DIR)/$(1)/wires.txt; status=$$$$?; cat $(POST_LAYOUT_DIR)/$(1)/wires.txt; \
		test $$$$status -eq 0 || { echo "FAIL: the wires of $(1) are not on sign-off's basis"; exit 1; }
endef

# Time one mode at one corner: $(1) level, $(2) mode, $(3) corner
define post_layout_session
$(POST_LAYOUT_DIR)/$(1)/$(2).$(3)/facts.tsv: post-layout-wires-$(1)
	@mkdir -p $$(@D)
	@rm -f $$@
	@test -f $(post_layout_database_$(1)) || { echo "FAIL: no $(post_layout_database_$(1))"; exit 1; }
	@test -f $(call post_layout_references,$(1),$(2),$(3)) || { echo "FAIL: no $(call post_layout_references,$(1),$(2),$(3))"; exit 1; }
	@start=$$$$(date +%s%N); \
	$(filter-out SDC=%,$(call post_layout_environment,$(1),$(POST_LAYOUT_BASIS))) SDC=$(call post_layout_sdc,$(1),$(2)) \
		POST_LAYOUT_DATABASE=$(post_layout_database_$(1)) POST_LAYOUT_SPEF=$(call post_layout_wires,$(1),$(3)) \
		POST_LAYOUT_REFERENCES=$(call post_layout_references,$(1),$(2),$(3)) \
		POST_LAYOUT_CORNER=$(3) POST_LAYOUT_MODE=$(2) POST_LAYOUT_FACTS=$$@ \
		$(PNR) $(PNR_OPTIONS) scripts/post_layout_timing.tcl > $$(@D)/session.raw 2>&1; status=$$$$?; \
	$(call post_layout_log,$$(@D)/session.raw,$$(@D)/session.log); \
	seconds=$$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	echo "Session $(1) $(2) $(3) took $$$$((seconds / 1000)).$$$$(printf %03d $$$$((seconds % 1000))) s" | tee -a $$(@D)/session.log; \
	test $$$$status -eq 0 -a -f $$@ || { rm -f $$@; tail -5 $$(@D)/session.log; echo "FAIL: the session of $(1) in $(2) at $(3) stopped"; exit 1; }
endef

# Check the clock tree at one corner with the limits of the own checks, the
# SRAM limits at the slow corner alone: $(1) level, $(2) corner
# A failed check still leaves a whole report, whose verdict the summary takes.
define post_layout_clock
$(POST_LAYOUT_DIR)/$(1)/clock.$(2).rpt: post-layout-wires-$(1)
	@rm -f $$@
	@test -f $(post_layout_database_$(1)) || { echo "FAIL: no $(post_layout_database_$(1))"; exit 1; }
	@$(call post_layout_environment,$(1),$(POST_LAYOUT_BASIS)) CLOCK_DATABASE=$(post_layout_database_$(1)) \
		CLOCK_SPEF=$(call post_layout_wires,$(1),$(2)) CLOCK_CORNER=$(2) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(if $(filter slow,$(2)),CLOCK_SRAM_SKEW_LIMIT=$(CLOCK_SRAM_SKEW_LIMIT) CLOCK_MACRO_LEAD=$(CLOCK_MACRO_LEAD)) \
		$(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl > $$@.raw 2>&1; \
	$(call post_layout_log,$$@.raw,$$@)
	@grep -E "^(Read|CLOCK)|clock pins, insertion" $$@ | sed 's/^/$(1) $(2): /'
	@grep -qE "^CLOCK REPORT (PASSED|FAILED)" $$@ || { tail -5 $$@; echo "FAIL: the clock report of $(1) at $(2) stopped"; exit 1; }
endef

# Compare a level's sessions with sign-off: $(1) level, $(2) post-layout folder, $(3) sign-off folder, $(4) more options
post_layout_compare = python3 scripts/flow_vs_signoff.py $(2) $(3) --post-layout --level $(1) --modes $(POST_LAYOUT_MODES) \
	--corners $(foreach corner,$(POST_LAYOUT_CORNERS),$(corner)=$(post_layout_signoff_corner_$(corner))) \
	--compare $(POST_LAYOUT_COMPARED) --window $(POST_LAYOUT_WINDOW) --error-budget $(POST_LAYOUT_ERROR_BUDGET) \
	--revision $(POST_LAYOUT_REVISION) $(if $(filter $(1),$(POST_LAYOUT_ERROR_HELD)),--error-held) $(4)

# Compare a level with sign-off and write its summary
define post_layout_level
post-layout-$(1): $(foreach mode,$(POST_LAYOUT_MODES),$(foreach corner,$(POST_LAYOUT_CORNERS),$(POST_LAYOUT_DIR)/$(1)/$(mode).$(corner)/facts.tsv)) \
		$(foreach corner,$(POST_LAYOUT_CORNERS),$(POST_LAYOUT_DIR)/$(1)/clock.$(corner).rpt)
	@rm -f $(POST_LAYOUT_DIR)/$(1)/summary.txt
	@$(call post_layout_compare,$(1),$(POST_LAYOUT_DIR)/$(1),$(post_layout_signoff_$(1)),\
		$(if $(POST_LAYOUT_TOLERANCE),--tolerance $(POST_LAYOUT_TOLERANCE)) --summary $(POST_LAYOUT_DIR)/$(1)/summary.txt) \
		> $(POST_LAYOUT_DIR)/$(1)/comparison.txt; status=$$$$?; \
	if test -f $(POST_LAYOUT_DIR)/$(1)/summary.txt; then cat $(POST_LAYOUT_DIR)/$(1)/summary.txt; fi; \
	test $$$$status -eq 0 || { tail -5 $(POST_LAYOUT_DIR)/$(1)/comparison.txt; exit 1; }
endef

$(foreach level,$(POST_LAYOUT_LEVELS),$(eval $(call post_layout_wires_rule,$(level))))
$(foreach level,$(POST_LAYOUT_LEVELS),$(foreach mode,$(POST_LAYOUT_MODES),$(foreach corner,$(POST_LAYOUT_CORNERS),\
	$(eval $(call post_layout_session,$(level),$(mode),$(corner))))))
$(foreach level,$(POST_LAYOUT_LEVELS),$(foreach corner,$(POST_LAYOUT_CORNERS),$(eval $(call post_layout_clock,$(level),$(corner)))))
$(foreach level,$(POST_LAYOUT_LEVELS),$(eval $(call post_layout_level,$(level))))

# Show that every check of the post-layout reports fails on a bad input, on
# the derivative, whose sessions are the shortest
POST_LAYOUT_SELFTEST_LEVEL := $(LEVEL_2LANE)
POST_LAYOUT_SELFTEST_DIR = $(POST_LAYOUT_DIR)/selftest
POST_LAYOUT_SELFTEST_TOLERANCE ?= 0.05
comma := ,
post_layout_selftest_folder = $(POST_LAYOUT_DIR)/$(POST_LAYOUT_SELFTEST_LEVEL)
post_layout_selftest_signoff = $(abspath $(post_layout_signoff_$(POST_LAYOUT_SELFTEST_LEVEL)))
post_layout_selftest_compare = $(call post_layout_compare,$(POST_LAYOUT_SELFTEST_LEVEL),$(1),$(2),$(3))
post_layout_selftest_names = $(foreach corner,$(POST_LAYOUT_CORNERS),$(post_layout_signoff_corner_$(corner)))

# Link a level's wires into a folder, all but the slow corner's: $(1) folder
post_layout_link_wires = rm -rf $(1); mkdir -p $(1); \
	$(foreach corner,typ fast,ln -s $(abspath $(call post_layout_spef,$(POST_LAYOUT_SELFTEST_LEVEL),$(corner))) $(1);)

# Link a sign-off run's timing into a folder, all but one table: $(1) folder, $(2) mode, $(3) corner
post_layout_link_signoff = rm -rf $(1); \
	for mode in $(POST_LAYOUT_MODES); do for corner in $(post_layout_selftest_names); do \
		mkdir -p $(1)/timing/$$mode/$$corner; \
		ln -s $(post_layout_selftest_signoff)/timing/$$mode/$$corner/sta.tsv $(1)/timing/$$mode/$$corner/; \
	done; done; \
	ln -s $(post_layout_selftest_signoff)/report.json $(1)/; rm $(1)/timing/$(2)/$(3)/sta.tsv

# Link a level's post-layout results into a folder, all but one file: $(1) folder, $(2) file
post_layout_link_results = rm -rf $(1); \
	for session in $(foreach mode,$(POST_LAYOUT_MODES),$(foreach corner,$(POST_LAYOUT_CORNERS),$(mode).$(corner))); do \
		mkdir -p $(1)/$$session; ln -s $(abspath $(post_layout_selftest_folder))/$$session/facts.tsv $(1)/$$session/; \
	done; \
	for corner in $(POST_LAYOUT_CORNERS); do ln -s $(abspath $(post_layout_selftest_folder))/clock.$$corner.rpt $(1)/; done; \
	rm $(1)/$(2)

post-layout-selftest: post-layout-$(POST_LAYOUT_SELFTEST_LEVEL)
	@mkdir -p $(POST_LAYOUT_SELFTEST_DIR)
	@echo "Checking the wires of a slow corner whose capacitance unit is 1 PF"
	@$(call post_layout_link_wires,$(POST_LAYOUT_SELFTEST_DIR)/wrong_basis/wires)
	sed '1,30s/^\*C_UNIT .*/*C_UNIT 1 PF/' $(call post_layout_spef,$(POST_LAYOUT_SELFTEST_LEVEL),slow) \
		> $(POST_LAYOUT_SELFTEST_DIR)/wrong_basis/wires/$(call post_layout_design,$(POST_LAYOUT_SELFTEST_LEVEL)).slow.spef
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/wrong_basis.log,\
		$(MAKE) --no-print-directory post-layout-$(POST_LAYOUT_SELFTEST_LEVEL) POST_LAYOUT_DIR=$(POST_LAYOUT_SELFTEST_DIR)/wrong_basis \
			POST_LAYOUT_WIRES=$(POST_LAYOUT_SELFTEST_DIR)/wrong_basis/wires,\
		^FAIL slow: .* has \*C_UNIT 1 PF$(comma) not the 1.12 PF,wires of the wrong basis)
	@test -z "$$(find $(POST_LAYOUT_SELFTEST_DIR)/wrong_basis -name facts.tsv)" || \
		{ echo "FAIL: a session ran on wires of the wrong basis"; exit 1; }

	@echo "Timing with the flow platform's library, revision 0.1.3"
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/platform_basis.log,\
		$(MAKE) --no-print-directory post-layout-$(POST_LAYOUT_SELFTEST_LEVEL) POST_LAYOUT_DIR=$(POST_LAYOUT_SELFTEST_DIR)/platform_basis \
			POST_LAYOUT_BASIS=platform,\
		^FAIL: .* is timed with the platform library$(comma) revision 0.1.3$(comma) not at revision 0.1.4,sessions at the platform's revision)

	@echo "Timing on a slow SPEF without the wires of clk"
	@$(call post_layout_link_wires,$(POST_LAYOUT_SELFTEST_DIR)/unwired/wires)
	spef=$(call post_layout_spef,$(POST_LAYOUT_SELFTEST_LEVEL),slow); \
	clock=$$(grep -m1 -E '^\*[0-9]+ clk$$' $$spef | cut -d' ' -f1); \
	awk -v net="$$clock" '$$1 == "*D_NET" && $$2 == net {cut = 1} !cut {print} cut && $$1 == "*END" {cut = 0}' $$spef \
		> $(POST_LAYOUT_SELFTEST_DIR)/unwired/wires/$(call post_layout_design,$(POST_LAYOUT_SELFTEST_LEVEL)).slow.spef
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/unwired.log,\
		$(MAKE) --no-print-directory $(POST_LAYOUT_SELFTEST_DIR)/unwired/$(POST_LAYOUT_SELFTEST_LEVEL)/func.slow/facts.tsv \
			POST_LAYOUT_DIR=$(POST_LAYOUT_SELFTEST_DIR)/unwired POST_LAYOUT_WIRES=$(POST_LAYOUT_SELFTEST_DIR)/unwired/wires,\
		loaded nets lack wires,a SPEF without the wires of clk)
	@grep -ho "[0-9]* loaded nets lack wires in .*" $(POST_LAYOUT_SELFTEST_DIR)/unwired.log

	@echo "Timing with a sign-off table that names no reference register"
	@$(call post_layout_link_signoff,$(POST_LAYOUT_SELFTEST_DIR)/unreferenced/signoff,func,$(post_layout_signoff_corner_slow))
	awk -F '\t' '$$1 != "reference"' $(post_layout_selftest_signoff)/timing/func/$(post_layout_signoff_corner_slow)/sta.tsv \
		> $(POST_LAYOUT_SELFTEST_DIR)/unreferenced/signoff/timing/func/$(post_layout_signoff_corner_slow)/sta.tsv
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/unreferenced.log,\
		$(MAKE) --no-print-directory $(POST_LAYOUT_SELFTEST_DIR)/unreferenced/$(POST_LAYOUT_SELFTEST_LEVEL)/func.slow/facts.tsv \
			POST_LAYOUT_DIR=$(POST_LAYOUT_SELFTEST_DIR)/unreferenced \
			post_layout_signoff_$(POST_LAYOUT_SELFTEST_LEVEL)=$(POST_LAYOUT_SELFTEST_DIR)/unreferenced/signoff,\
		names no reference register,a sign-off table without reference registers)
	@grep -ho "[^ ]* names no reference register" $(POST_LAYOUT_SELFTEST_DIR)/unreferenced.log

	@echo "Comparing with sign-off at tolerances of $(POST_LAYOUT_SELFTEST_TOLERANCE) and 0 ns"
	$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(post_layout_selftest_signoff),\
		--tolerance $(POST_LAYOUT_SELFTEST_TOLERANCE)) > $(POST_LAYOUT_SELFTEST_DIR)/tolerance.log
	@tail -2 $(POST_LAYOUT_SELFTEST_DIR)/tolerance.log
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/zero_tolerance.log,\
		$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(post_layout_selftest_signoff),--tolerance 0),\
		^FAIL: a group differs from sign-off by,a tolerance of 0)

	@echo "Comparing with a sign-off table whose lane 0 u_ingest setup slacks are 0.3 ns larger"
	@$(call post_layout_link_signoff,$(POST_LAYOUT_SELFTEST_DIR)/shifted,func,$(post_layout_signoff_corner_slow))
	awk 'BEGIN {FS = OFS = "\t"} $$1 == "slack" && $$2 == "max" && $$6 ~ /^lane\[0\]\.u_ingest/ {$$5 = sprintf("%.6f", $$5 + 0.3)} {print}' \
		$(post_layout_selftest_signoff)/timing/func/$(post_layout_signoff_corner_slow)/sta.tsv \
		> $(POST_LAYOUT_SELFTEST_DIR)/shifted/timing/func/$(post_layout_signoff_corner_slow)/sta.tsv
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/shifted.log,\
		$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(POST_LAYOUT_SELFTEST_DIR)/shifted,\
			--tolerance $(POST_LAYOUT_SELFTEST_TOLERANCE)),\
		^largest difference 0.300 ns (func$(comma) slow$(comma) setup$(comma) lane 0 u_ingest),a group shifted by 0.3 ns)

	@echo "Comparing with a sign-off table whose worst hold slack disagrees with its report"
	@$(call post_layout_link_signoff,$(POST_LAYOUT_SELFTEST_DIR)/total,func,$(post_layout_signoff_corner_fast))
	awk 'BEGIN {FS = OFS = "\t"} $$1 == "worst" && $$2 == "min" {$$3 = sprintf("%.6f", $$3 - 0.1)} {print}' \
		$(post_layout_selftest_signoff)/timing/func/$(post_layout_signoff_corner_fast)/sta.tsv \
		> $(POST_LAYOUT_SELFTEST_DIR)/total/timing/func/$(post_layout_signoff_corner_fast)/sta.tsv
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/total.log,\
		$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(POST_LAYOUT_SELFTEST_DIR)/total),\
		disagrees with hold_slack_func_$(post_layout_signoff_corner_fast)_ns,a worst hold slack off its report)

	@echo "Comparing with a sign-off table without the hold endpoints of lane 1 u_ingest"
	@$(call post_layout_link_signoff,$(POST_LAYOUT_SELFTEST_DIR)/missing,scan_shift,$(post_layout_signoff_corner_slow))
	awk -F '\t' '!($$1 == "slack" && $$2 == "min" && $$6 ~ /^lane\[1\]\.u_ingest/)' \
		$(post_layout_selftest_signoff)/timing/scan_shift/$(post_layout_signoff_corner_slow)/sta.tsv \
		> $(POST_LAYOUT_SELFTEST_DIR)/missing/timing/scan_shift/$(post_layout_signoff_corner_slow)/sta.tsv
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/missing.log,\
		$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(POST_LAYOUT_SELFTEST_DIR)/missing),\
		^FAIL: scan_shift slow hold: sign-off has no endpoint of group lane 1 u_ingest,a group missing from sign-off)
	@grep -E "^lane 1 u_ingest +[0-9.]+ +missing" $(POST_LAYOUT_SELFTEST_DIR)/missing.log || \
		{ echo "FAIL: the missing group is not shown in the table"; exit 1; }

	@echo "Judging d against a budget of 2 ns"
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/short_budget.log,\
		$(call post_layout_selftest_compare,$(post_layout_selftest_folder),$(post_layout_selftest_signoff),--error-budget 2.0),\
		^FAIL: lane 1: d settles,a budget of 2 ns)

	@echo "Reading a cut clock report and cut facts"
	@$(call post_layout_link_results,$(POST_LAYOUT_SELFTEST_DIR)/cut_clock,clock.fast.rpt)
	head -n 8 $(post_layout_selftest_folder)/clock.fast.rpt > $(POST_LAYOUT_SELFTEST_DIR)/cut_clock/clock.fast.rpt
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/cut_clock.log,\
		$(call post_layout_selftest_compare,$(POST_LAYOUT_SELFTEST_DIR)/cut_clock,$(post_layout_selftest_signoff)),\
		clock.fast.rpt has no line for,a cut clock report)
	@$(call post_layout_link_results,$(POST_LAYOUT_SELFTEST_DIR)/cut_facts,func.fast/facts.tsv)
	head -n 100 $(post_layout_selftest_folder)/func.fast/facts.tsv > $(POST_LAYOUT_SELFTEST_DIR)/cut_facts/func.fast/facts.tsv
	$(call two_lane_rejects,$(POST_LAYOUT_SELFTEST_DIR)/cut_facts.log,\
		$(call post_layout_selftest_compare,$(POST_LAYOUT_SELFTEST_DIR)/cut_facts,$(post_layout_selftest_signoff)),\
		stops before its end,cut facts)
	@echo "PASS: the post-layout reports reject wrong wires, the platform's library, sign-off's facts without reference registers,"
	@echo "  a doctored sign-off table, a tolerance of 0, a short budget and cut reports"
