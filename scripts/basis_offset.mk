# Timing basis of the low-power level

# The defaults measure release 1.6's routed base. For the level's own routed
# attempt, set BASIS_DIR to a folder of the level, BASIS_ROUTED and
# BASIS_GLOBAL to its databases, BASIS_SIGNOFF to its sign-off run (a run
# with --only timing will do) and BASIS_SETTINGS to the level's settings.
BASIS_DIR ?= $(BUILD)/basis_offset
BASIS_ROUTED ?= $(BUILD)/detail_route/$(DESIGN).odb
BASIS_GLOBAL ?= $(BUILD)/global_route/$(DESIGN).odb
BASIS_SIGNOFF ?= $(BUILD)/signoff/hermippe-base
BASIS_SETTINGS ?= flow/levels/hermippe_lp_basis.tcl
BASIS_SDC ?= constraints/func.sdc
BASIS_WINDOW := 3.0
BASIS_TOLERANCE := 0.05
BASIS_CORNERS := slow fast
BASIS_FILES := flow/settings.tcl flow/post_layout.tcl flow/timing_match.tcl flow/levels/hermippe_lp_basis.tcl \
	scripts/path_groups.tcl scripts/signoff_references.tcl $(LAYOUT_HOOKS)
WIRE_VALUES := flow/levels/hermippe_lp_wire_rc.tcl

# Sign-off's functional table of a corner, which names its reference registers: $(1) corner, $(2) sign-off folder
basis_references = $(or $(2),$(BASIS_SIGNOFF))/timing/func/$(post_layout_signoff_corner_$(1))/sta.tsv

# Run a session and keep its log without the router's name: $(1) environment, $(2) target, $(3) what it times
basis_run = mkdir -p $(dir $(2)); BUILD=$(BASIS_DIR) LEVEL_SETTINGS=$(BASIS_SETTINGS) SDC=$(BASIS_SDC) $(1) \
	GROUP_REPORT=$(2) $(PNR) $(PNR_OPTIONS) scripts/path_groups.tcl > $(dir $(2))session.raw 2>&1; status=$$?; \
	$(call post_layout_log,$(dir $(2))session.raw,$(dir $(2))session.log); \
	test $$status -eq 0 -a -f $(2) || { rm -f $(2); tail -5 $(dir $(2))session.log; echo "FAIL: the session on $(3) stopped"; exit 1; }

# Time one corner in a session of its own, every port budget counted from
# sign-off's reference register of that corner, and list every group, the
# input ports' among them, so that no group within the window is cut off on
# either side
# $(1) database, $(2) list of reports, $(3) corner, $(4) more of the environment, $(5) sign-off folder if not BASIS_SIGNOFF
basis_session = $(call basis_run,$(4) GROUP_CORNERS=$(3) GROUP_CHECKS="setup hold" GROUP_WINDOW=100 GROUP_INPUT_PORTS=1 \
	GROUP_REFERENCES=$(call basis_references,$(3),$(5)) GROUP_DATABASE=$(1),$(2),$(1) at the $(3) corner); \
	grep -E "^(Port budgets|Folded|Wrote)" $(dir $(2))session.log | sed 's/^/  /'

# List the reports of every corner: $(1) list, $(2) layout
basis_list = { echo "Reports of $(2), one session a corner"; for corner in $(BASIS_CORNERS); do \
	awk -v corner=$$corner 'BEGIN {FS = OFS = "\t"} NR > 1 {$$3 = corner "/" $$3; print}' $(dir $(1))$$corner/groups.txt; \
	done; } > $(1)

# Compare a session's reports with sign-off: $(1) list of reports, $(2) sign-off folder, $(3) more options
basis_compare = python3 scripts/flow_vs_signoff.py $(1) $(2) --offsets --mode func --window $(BASIS_WINDOW) $(3)

.PHONY: lp-basis-offset lp-basis-offset-selftest lp-wire-calibration lp-wire-calibration-selftest lp-wire-values

# Time a layout again only when it, the basis or sign-off's reference registers changed
# The layouts are taken as they stand and never remade from here.
$(BASIS_DIR)/routed/inputs.sha256: FORCE
	@test -f $(BASIS_ROUTED) || { echo "FAIL: no $(BASIS_ROUTED)"; exit 1; }
	$(call checksum,$(BASIS_ROUTED) $(BASIS_SETTINGS) $(BASIS_FILES))

$(BASIS_DIR)/global_route/inputs.sha256: FORCE
	@test -f $(BASIS_GLOBAL) || { echo "FAIL: no $(BASIS_GLOBAL)"; exit 1; }
	$(call checksum,$(BASIS_GLOBAL) $(BASIS_SETTINGS) $(BASIS_FILES) $(WIRE_VALUES))

$(BASIS_DIR)/references.sha256: FORCE
	@for table in $(foreach corner,$(BASIS_CORNERS),$(call basis_references,$(corner))); do \
		test -f $$table || { echo "FAIL: no $$table"; exit 1; }; done
	$(call checksum,$(foreach corner,$(BASIS_CORNERS),$(call basis_references,$(corner))))

# Extract the routed wires once for every corner's session
$(BASIS_DIR)/routed/wires.txt: $(BASIS_DIR)/routed/inputs.sha256
	@echo "Extracting $(BASIS_ROUTED) as sign-off does"
	@$(call basis_run,GROUP_EXTRACT=1 GROUP_DATABASE=$(BASIS_ROUTED),$@,$(BASIS_ROUTED) for its wires)

$(BASIS_DIR)/routed/%/groups.txt: $(BASIS_DIR)/routed/wires.txt $(BASIS_DIR)/references.sha256
	@echo "Timing $(BASIS_ROUTED) at the $* corner"
	@$(call basis_session,$(BASIS_ROUTED),$@,$*,GROUP_SPEF=$(BASIS_DIR)/routed/$(DESIGN).$*.spef)

$(BASIS_DIR)/global_route/%/groups.txt: $(BASIS_DIR)/global_route/inputs.sha256 $(BASIS_DIR)/references.sha256
	@echo "Timing $(BASIS_GLOBAL) at the $* corner"
	@$(call basis_session,$(BASIS_GLOBAL),$@,$*,GROUP_GLOBAL_ROUTE=1)

$(BASIS_DIR)/routed/groups.txt: $(foreach corner,$(BASIS_CORNERS),$(BASIS_DIR)/routed/$(corner)/groups.txt)
	@$(call basis_list,$@,$(BASIS_ROUTED))

$(BASIS_DIR)/global_route/groups.txt: $(foreach corner,$(BASIS_CORNERS),$(BASIS_DIR)/global_route/$(corner)/groups.txt)
	@$(call basis_list,$@,$(BASIS_GLOBAL))

# Compare the flow's worst slack of each path group with sign-off's, setup and
# hold at the slow and fast corners
# The global route is reported only, since detailed routing changes the layout after it.
lp-basis-offset: $(BASIS_DIR)/routed/groups.txt $(BASIS_DIR)/global_route/groups.txt
	@echo "Global-route basis: $(BASIS_GLOBAL) against $(BASIS_SIGNOFF), reported only"
	$(call basis_compare,$(BASIS_DIR)/global_route/groups.txt,$(BASIS_SIGNOFF)) > $(BASIS_DIR)/global_route/offsets.txt; \
		status=$$?; sed -n '/^Offset from sign-off/,$$p' $(BASIS_DIR)/global_route/offsets.txt; exit $$status
	@echo "Routed basis: $(BASIS_ROUTED) against $(BASIS_SIGNOFF), tolerance $(BASIS_TOLERANCE) ns"
	$(call basis_compare,$(BASIS_DIR)/routed/groups.txt,$(BASIS_SIGNOFF),--tolerance $(BASIS_TOLERANCE)) \
		> $(BASIS_DIR)/routed/offsets.txt; status=$$?; \
		sed -n '/^Offset from sign-off/,$$p' $(BASIS_DIR)/routed/offsets.txt; exit $$status

# Show that the comparison fails a group moved, a group missing on either
# side, a report of the wrong check and a list that names no report, and
# that a session stops without a reference register
BASIS_TEST_DIR = $(BASIS_DIR)/selftest
BASIS_TEST_SIGNOFF = $(abspath $(BASIS_SIGNOFF))
basis_test_compare = $(call basis_compare,$(1),$(2),--tolerance $(BASIS_TOLERANCE))

# Link the sign-off run's timing into a folder, all but the functional table of one corner: $(1) folder, $(2) corner
basis_link_signoff = rm -rf $(1); \
	for corner in $(foreach corner,$(BASIS_CORNERS),$(post_layout_signoff_corner_$(corner))); do \
		mkdir -p $(1)/timing/func/$$corner; ln -s $(BASIS_TEST_SIGNOFF)/timing/func/$$corner/sta.tsv $(1)/timing/func/$$corner/; \
	done; \
	ln -s $(BASIS_TEST_SIGNOFF)/report.json $(1)/; rm $(1)/timing/func/$(2)/sta.tsv

# Copy the routed reports into a folder: $(1) folder
basis_copy_reports = rm -rf $(1); mkdir -p $(1); cp $(BASIS_DIR)/routed/groups.txt $(1)/; \
	for corner in $(BASIS_CORNERS); do mkdir $(1)/$$corner; cp $(BASIS_DIR)/routed/$$corner/groups.*.rpt $(1)/$$corner/; done

lp-basis-offset-selftest: $(BASIS_DIR)/routed/groups.txt
	@mkdir -p $(BASIS_TEST_DIR)
	@echo "Comparing the slow setup report alone, then with a sign-off table whose lane 3 template loop setup slacks"
	@echo "  are 0.1 ns larger"
	@$(call basis_copy_reports,$(BASIS_TEST_DIR)/moved_flow)
	awk -F '\t' 'NR == 1 || ($$1 == "slow" && $$2 == "setup")' $(BASIS_DIR)/routed/groups.txt > $(BASIS_TEST_DIR)/moved_flow/groups.txt
	@$(call basis_test_compare,$(BASIS_TEST_DIR)/moved_flow/groups.txt,$(BASIS_TEST_SIGNOFF)) > $(BASIS_TEST_DIR)/unmoved.log || \
		{ tail -3 $(BASIS_TEST_DIR)/unmoved.log; echo "FAIL: the slow setup report does not pass before the move"; exit 1; }
	@grep "^largest offset" $(BASIS_TEST_DIR)/unmoved.log
	@$(call basis_link_signoff,$(BASIS_TEST_DIR)/moved,slow_1p08V_125C)
	awk 'BEGIN {FS = OFS = "\t"} $$1 == "slack" && $$2 == "max" && $$6 ~ /^lane\[3\]\.u_engine\.templates/ \
		{$$5 = sprintf("%.6f", $$5 + 0.1)} {print}' $(BASIS_TEST_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv \
		> $(BASIS_TEST_DIR)/moved/timing/func/slow_1p08V_125C/sta.tsv
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/moved.log,\
		$(call basis_test_compare,$(BASIS_TEST_DIR)/moved_flow/groups.txt,$(BASIS_TEST_DIR)/moved),\
		^largest offset 0.1[0-9]* ns (setup$(comma) slow$(comma) lane 3 template loop),a group moved by 0.1 ns)

	@echo "Comparing with a sign-off table without the hold endpoints of lane 1 u_ingest"
	@$(call basis_link_signoff,$(BASIS_TEST_DIR)/missing,fast_1p32V_m40C)
	awk -F '\t' '!($$1 == "slack" && $$2 == "min" && $$6 ~ /^lane\[1\]\.u_ingest/)' \
		$(BASIS_TEST_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv > $(BASIS_TEST_DIR)/missing/timing/func/fast_1p32V_m40C/sta.tsv
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/missing.log,\
		$(call basis_test_compare,$(BASIS_DIR)/routed/groups.txt,$(BASIS_TEST_DIR)/missing),\
		^FAIL: sign-off has no hold endpoint of group lane 1 u_ingest at the fast corner,a group missing from sign-off)

	@echo "Comparing a slow setup report without its lane 2 u_store line"
	@$(call basis_copy_reports,$(BASIS_TEST_DIR)/cut)
	grep -v '^lane 2 u_store ' $(BASIS_DIR)/routed/slow/groups.slow.setup.rpt > $(BASIS_TEST_DIR)/cut/slow/groups.slow.setup.rpt
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/cut.log,\
		$(call basis_test_compare,$(BASIS_TEST_DIR)/cut/groups.txt,$(BASIS_TEST_SIGNOFF)),\
		^FAIL: .*groups.slow.setup.rpt has no endpoint of group lane 2 u_store,a group missing from the flow)

	@echo "Comparing a list that names the fast hold report as a setup report"
	@$(call basis_copy_reports,$(BASIS_TEST_DIR)/check)
	sed 's/^fast\tsetup\t.*/fast\tsetup\tfast\/groups.fast.hold.rpt/' $(BASIS_DIR)/routed/groups.txt > $(BASIS_TEST_DIR)/check/groups.txt
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/check.log,\
		$(call basis_test_compare,$(BASIS_TEST_DIR)/check/groups.txt,$(BASIS_TEST_SIGNOFF)),\
		^FAIL: .*groups.fast.hold.rpt does not hold the setup check,a hold report listed as setup)

	@echo "Comparing a list that names a missing report"
	@$(call basis_copy_reports,$(BASIS_TEST_DIR)/absent)
	rm $(BASIS_TEST_DIR)/absent/slow/groups.slow.hold.rpt
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/absent.log,\
		$(call basis_test_compare,$(BASIS_TEST_DIR)/absent/groups.txt,$(BASIS_TEST_SIGNOFF)),\
		^FAIL: no flow report .*groups.slow.hold.rpt,a missing report)

	@echo "Timing the routed layout at the fast corner with a sign-off table that names no reference register of link_clk"
	@$(call basis_link_signoff,$(BASIS_TEST_DIR)/unreferenced,fast_1p32V_m40C)
	awk -F '\t' '!($$1 == "reference" && $$2 == "link_clk")' $(BASIS_TEST_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv \
		> $(BASIS_TEST_DIR)/unreferenced/timing/func/fast_1p32V_m40C/sta.tsv
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/unreferenced.log,\
		( $(call basis_session,$(BASIS_ROUTED),$(BASIS_TEST_DIR)/unreferenced/fast/groups.txt,fast,\
			GROUP_SPEF=$(BASIS_DIR)/routed/$(DESIGN).fast.spef,$(BASIS_TEST_DIR)/unreferenced) ),\
		names no reference register of link_clk,a sign-off table without the reference register of link_clk)
	@grep -ho "[^ ]* names no reference register of link_clk" $(BASIS_TEST_DIR)/unreferenced/fast/session.log
	@test ! -f $(BASIS_TEST_DIR)/unreferenced/fast/groups.txt || { echo "FAIL: the session wrote reports"; exit 1; }
	@echo "PASS: the basis offset rejects a moved group, a group missing on either side, a report of the wrong check,"
	@echo "  a missing report and a sign-off table without a reference register"

# Fit the global route's wire values to sign-off's extraction, which the
# routed basis writes, and hold the committed values to the fit
WIRE_DIR = $(BASIS_DIR)/wires
WIRE_SOURCE ?= release 1.6's routed base

$(WIRE_DIR)/inputs.sha256: FORCE
	@test -f $(BASIS_GLOBAL) || { echo "FAIL: no $(BASIS_GLOBAL)"; exit 1; }
	$(call checksum,$(BASIS_GLOBAL) scripts/wire_calibration.tcl flow/settings.tcl $(LAYOUT_HOOKS))

$(WIRE_DIR)/probes.txt: $(WIRE_DIR)/inputs.sha256
	BUILD=$(BASIS_DIR) LEVEL_SETTINGS= SDC=$(BASIS_SDC) WIRE_DATABASE=$(BASIS_GLOBAL) WIRE_DIR=$(@D) \
		$(PNR) $(PNR_OPTIONS) scripts/wire_calibration.tcl > $(@D)/session.raw 2>&1; status=$$?; \
		$(call post_layout_log,$(@D)/session.raw,$(@D)/session.log); \
		test $$status -eq 0 || { tail -5 $(@D)/session.log; echo "FAIL: the probe session stopped"; exit 1; }
	@sed -i -e '1,20s/^\*PROGRAM .*/*PROGRAM "router"/' -e '1,20s/^\*VERSION .*/*VERSION ""/' $(@D)/*.spef
	@tail -1 $(@D)/session.log

$(WIRE_DIR)/$(notdir $(WIRE_VALUES)): $(WIRE_DIR)/probes.txt $(BASIS_DIR)/routed/wires.txt scripts/wire_calibration.py
	python3 scripts/wire_calibration.py $(WIRE_DIR) $(BASIS_DIR)/routed/$(DESIGN).typ.spef --output $@ \
		--source "$(WIRE_SOURCE)" | tee $(WIRE_DIR)/fit.txt

lp-wire-calibration: $(WIRE_DIR)/$(notdir $(WIRE_VALUES))
	@cmp -s $< $(WIRE_VALUES) || { echo "FAIL: $(WIRE_VALUES) differs from the fit; make lp-wire-values copies it"; exit 1; }
	@echo "PASS: $(WIRE_VALUES) equals the fit"

lp-wire-values: $(WIRE_DIR)/$(notdir $(WIRE_VALUES))
	cp $< $(WIRE_VALUES)

# Show that the fit refuses the slow corner's extraction, whose capacitance is scaled
lp-wire-calibration-selftest: $(WIRE_DIR)/probes.txt $(BASIS_DIR)/routed/wires.txt
	@mkdir -p $(BASIS_TEST_DIR)
	$(call two_lane_rejects,$(BASIS_TEST_DIR)/slow_wires.log,\
		python3 scripts/wire_calibration.py $(WIRE_DIR) $(BASIS_DIR)/routed/$(DESIGN).slow.spef \
			--output $(BASIS_TEST_DIR)/slow_wires.tcl --source test,\
		^FAIL: .* has a capacitance unit of 1.12 pF,the slow corner's extraction)
	@echo "PASS: the fit refuses the slow corner's extraction"

# Compare the one-macro derivative's flow with sign-off on its first routed
# attempt, at the same tolerance of 0.05 ns, fixed before that attempt
# LEVEL_1K_BASIS_SIGNOFF names the sign-off run that times the attempt
# (one with --only slack will do).
LEVEL_1K_BASIS_SIGNOFF ?= $(BUILD)/signoff/hermippe-1k
LEVEL_1K_BASIS_VARIABLES = DESIGN=$(LEVEL_1K) BASIS_DIR=$(LEVEL_1K_DIR)/basis_offset \
	BASIS_ROUTED=$(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K).odb BASIS_GLOBAL=$(LEVEL_1K_DIR)/global_route/$(LEVEL_1K).odb \
	BASIS_SIGNOFF=$(LEVEL_1K_BASIS_SIGNOFF) BASIS_SETTINGS=$(LEVEL_1K_SETTINGS) BASIS_FILES="$(BASIS_FILES) $(LEVEL_1K_FILES)"
.PHONY: 1k-basis-offset
1k-basis-offset:
	$(MAKE) --no-print-directory lp-basis-offset $(LEVEL_1K_BASIS_VARIABLES)
