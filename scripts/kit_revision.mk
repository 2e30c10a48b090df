# Timing at the kit's library revision

# Each level is timed on sign-off's extraction with the kit's standard-cell
# library (revision 0.1.4) and, in the functional mode at the slow and fast
# corners and wherever a path fails, with sign-off's (revision 0.1.3).
# The routed databases and the wires are never made here and carry no dates
# that make could trust, so the sessions restart when the checksum of their
# inputs, those files among them, changes.
KIT_REVISION_DIR := $(BUILD)/kit_revision
KIT_REVISION_CASES := $(foreach mode,$(POST_LAYOUT_MODES),$(foreach corner,$(POST_LAYOUT_CORNERS),$(mode).$(corner)))
KIT_REVISION_COMPARED := func.slow func.fast
KIT_REVISION_SELFTEST_LEVEL := $(LEVEL_2LANE)

kit_revision_number = $(if $(filter kit,$(1)),0.1.4,0.1.3)
kit_revision_log = sed '/$(notdir $(firstword $(PNR)))/d'
kit_revision_spefs = $(foreach corner,$(POST_LAYOUT_CORNERS),$(call post_layout_spef,$(1),$(corner)))
kit_revision_cases = --modes $(POST_LAYOUT_MODES) --corners $(POST_LAYOUT_CORNERS) --compared $(KIT_REVISION_COMPARED)

# Summary of one level: $(1) level, $(2) folder of its sessions
kit_revision_level_summary = python3 scripts/kit_revision.py level $(1) $(2) $(kit_revision_cases) \
	--database $(post_layout_database_$(1)) --signoff $(post_layout_signoff_$(1)) \
	--signoff-corner $(foreach corner,$(POST_LAYOUT_CORNERS),$(corner)=$(post_layout_signoff_corner_$(corner)))

# Command of one session: $(1) level, $(2) library basis, $(3) mode, $(4) corner, $(5) folder,
# $(6) settings that replace the level's own
kit_revision_command = $(filter-out SDC=%,$(call post_layout_environment,$(1),$(2))) SDC=$(call post_layout_sdc,$(1),$(3)) \
	KIT_DATABASE=$(post_layout_database_$(1)) KIT_MODE=$(3) KIT_CORNER=$(4) KIT_WORK=$(5) \
	KIT_SPEF=$(call post_layout_spef,$(1),$(4)) KIT_REVISION=$(call kit_revision_number,$(2)) \
	$(if $(filter signoff,$(2)),KIT_RETIME=$(KIT_REVISION_DIR)/$(1)/kit.$(3).$(4)/paths.tsv) $(6) \
	$(PNR) $(PNR_OPTIONS) scripts/kit_revision.tcl

# Run one session and keep its log without the lines that name the router:
# $(1) level, $(2) library basis, $(3) case as MODE.CORNER
define kit_revision_session
	@mkdir -p $(@D)
	@rm -f $@
	@echo "Timing $(1) in $(basename $(3)) mode at $(subst .,,$(suffix $(3))) with revision $(call kit_revision_number,$(2))"
	@$(call kit_revision_command,$(1),$(2),$(basename $(3)),$(subst .,,$(suffix $(3))),$(@D)) 2>&1 | \
		$(kit_revision_log) > $(@D)/session.log || \
		{ tail -4 $(@D)/session.log; echo "FAIL: the session of $(1) in $(3) at revision $(call kit_revision_number,$(2)) stopped"; exit 1; }
	@grep -E "^(Worst|Explained|Retimed|Wrote)" $(@D)/session.log | sed 's/^/  /'
endef

.PHONY: kit-revision kit-revision-selftest $(addprefix kit-revision-,$(POST_LAYOUT_LEVELS))

kit-revision: $(KIT_REVISION_DIR)/summary.txt
	@sed -n '/^Timing$$/,$$p' $<

$(KIT_REVISION_DIR)/summary.txt: $(foreach level,$(POST_LAYOUT_LEVELS),$(KIT_REVISION_DIR)/$(level)/summary.txt)
	python3 scripts/kit_revision.py levels $(foreach level,$(POST_LAYOUT_LEVELS),$(level)=$(KIT_REVISION_DIR)/$(level)) \
		$(kit_revision_cases) --output $@ > $@.log || { tail -4 $@.log; exit 1; }

# Time one level
define kit_revision_level
kit-revision-$(1): $(KIT_REVISION_DIR)/$(1)/summary.txt
	@sed -n '/^Timing$$$$/,$$$$p' $$<

# Take the level's inputs, and stop unless the wires of every corner are there
$(KIT_REVISION_DIR)/$(1)/inputs.sha256: FORCE
	@for file in $(post_layout_database_$(1)) $(call kit_revision_spefs,$(1)); do \
		test -f $$$$file || { echo "FAIL: no $$$$file"; exit 1; }; done
	$$(call checksum,$(post_layout_database_$(1)) $(call kit_revision_spefs,$(1)) scripts/kit_revision.tcl \
		$(POST_LAYOUT_SETTINGS) flow/settings.tcl flow/timing_match.tcl $(call post_layout_level_settings,$(1)) \
		$(foreach mode,$(POST_LAYOUT_MODES),$(call post_layout_sdc,$(1),$(mode))) constraints/common.tcl constraints/clocks.tcl)

$(KIT_REVISION_DIR)/$(1)/kit.%/facts.tsv: $(KIT_REVISION_DIR)/$(1)/inputs.sha256
	$$(call kit_revision_session,$(1),kit,$$*)

$(KIT_REVISION_DIR)/$(1)/signoff.%/facts.tsv: $(KIT_REVISION_DIR)/$(1)/kit.%/facts.tsv
	$$(call kit_revision_session,$(1),signoff,$$*)

# Time the failing paths of the other cases at 0.1.3, then write the summary
$(KIT_REVISION_DIR)/$(1)/summary.txt: $(foreach case,$(KIT_REVISION_CASES),$(KIT_REVISION_DIR)/$(1)/kit.$(case)/facts.tsv) \
		$(foreach case,$(KIT_REVISION_COMPARED),$(KIT_REVISION_DIR)/$(1)/signoff.$(case)/facts.tsv) scripts/kit_revision.py
	@rm -f $$@
	@for case in $(filter-out $(KIT_REVISION_COMPARED),$(KIT_REVISION_CASES)); do \
		if test -s $$(@D)/kit.$$$$case/paths.tsv; then \
			$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$(@D)/signoff.$$$$case/facts.tsv || exit 1; fi; done
	$(call kit_revision_level_summary,$(1),$$(@D)) > $$@.log || { tail -4 $$@.log; exit 1; }
endef
$(foreach level,$(POST_LAYOUT_LEVELS),$(eval $(call kit_revision_level,$(level))))

# Show that a session stops on a library of the wrong revision and on wires
# of another basis, and that the summary refuses facts of the wrong revision
# or incomplete ones
KIT_REVISION_SELFTEST_DIR := $(KIT_REVISION_DIR)/selftest
KIT_REVISION_SELFTEST_TOP := $(call post_layout_design,$(KIT_REVISION_SELFTEST_LEVEL))
KIT_REVISION_SELFTEST_FACTS := $(KIT_REVISION_DIR)/$(KIT_REVISION_SELFTEST_LEVEL)
kit_revision_selftest_spef = $(call post_layout_spef,$(KIT_REVISION_SELFTEST_LEVEL),$(1))

# Run a command that must fail, and require the line that names the fault: $(1) name, $(2) command, $(3) line
define kit_revision_rejects
	@echo "Checking that $(1) is refused"
	@if $(2) 2>&1 | $(kit_revision_log) > $(KIT_REVISION_SELFTEST_DIR)/$(1).log; then \
		echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(KIT_REVISION_SELFTEST_DIR)/$(1).log || \
		{ tail -4 $(KIT_REVISION_SELFTEST_DIR)/$(1).log; echo "FAIL: no line $(strip $(3)) for $(1)"; exit 1; }
	@grep -h -o "$(strip $(3)).*" $(KIT_REVISION_SELFTEST_DIR)/$(1).log | head -1 | sed 's/^/  /'
endef

# Session of the self-test's level in the functional mode: $(1) basis, $(2) corner, $(3) name, $(4) settings
kit_revision_selftest_session = $(call kit_revision_command,$(KIT_REVISION_SELFTEST_LEVEL),$(1),func,$(2),$(KIT_REVISION_SELFTEST_DIR)/$(3),$(4))
kit_revision_selftest_wires = KIT_SPEF=$(KIT_REVISION_SELFTEST_DIR)/$(1)/$(KIT_REVISION_SELFTEST_TOP).$(2).spef

kit-revision-selftest: $(KIT_REVISION_SELFTEST_FACTS)/summary.txt
	@rm -rf $(KIT_REVISION_SELFTEST_DIR)
	@mkdir -p $(KIT_REVISION_SELFTEST_DIR)
	$(call kit_revision_rejects,bogus_library,$(call kit_revision_selftest_session,bogus,slow,bogus_library),\
		POST_LAYOUT_LIBRARY is 'bogus')

# Present copies of the platform's library as the kit's, beside the kit's other views
	@mkdir -p $(KIT_REVISION_SELFTEST_DIR)/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
	@for view in $(PDK_ROOT)/ihp-sg13g2/libs.ref/*; do \
		test $$(basename $$view) = sg13g2_stdcell || ln -s $$view $(KIT_REVISION_SELFTEST_DIR)/pdk/ihp-sg13g2/libs.ref/; done
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib $(KIT_REVISION_SELFTEST_DIR)/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/
	$(call kit_revision_rejects,platform_library,$(call kit_revision_selftest_session,kit,slow,platform_library,\
		PDK_ROOT=$(KIT_REVISION_SELFTEST_DIR)/pdk),has revision 0.1.3, not 0.1.4)
	$(call kit_revision_rejects,unasked_revision,$(call kit_revision_selftest_session,signoff,slow,unasked_revision,\
		KIT_REVISION=0.1.4),not the 0.1.4 that the run asks for)

# Write wires of other bases beside the real ones: unscaled, another
# extraction at one corner, another design's, and one corner alone
	@for basis in unscaled mixed foreign alone; do mkdir -p $(KIT_REVISION_SELFTEST_DIR)/$$basis; \
		for corner in $(POST_LAYOUT_CORNERS); do \
			ln -s $(abspath $(call kit_revision_selftest_spef,$$corner)) $(KIT_REVISION_SELFTEST_DIR)/$$basis/; done; done
	@rm $(KIT_REVISION_SELFTEST_DIR)/unscaled/*.slow.spef $(KIT_REVISION_SELFTEST_DIR)/mixed/*.typ.spef \
		$(KIT_REVISION_SELFTEST_DIR)/foreign/*.slow.spef $(KIT_REVISION_SELFTEST_DIR)/alone/*.typ.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' $(call kit_revision_selftest_spef,slow) \
		> $(KIT_REVISION_SELFTEST_DIR)/unscaled/$(KIT_REVISION_SELFTEST_TOP).slow.spef
	awk '!done && /^\*D_NET/ {$$3 = 2 * $$3; done = 1} {print}' $(call kit_revision_selftest_spef,typ) \
		> $(KIT_REVISION_SELFTEST_DIR)/mixed/$(KIT_REVISION_SELFTEST_TOP).typ.spef
	sed 's/^\*DESIGN .*/*DESIGN "$(DESIGN)"/' $(call kit_revision_selftest_spef,slow) \
		> $(KIT_REVISION_SELFTEST_DIR)/foreign/$(KIT_REVISION_SELFTEST_TOP).slow.spef
	$(call kit_revision_rejects,unscaled_wires,$(call kit_revision_selftest_session,kit,slow,unscaled_wires,\
		$(call kit_revision_selftest_wires,unscaled,slow)),not sign-off's extraction at the slow corner)
	$(call kit_revision_rejects,mixed_wires,$(call kit_revision_selftest_session,kit,fast,mixed_wires,\
		$(call kit_revision_selftest_wires,mixed,fast)),are not one extraction scaled by corner)
	$(call kit_revision_rejects,foreign_wires,$(call kit_revision_selftest_session,kit,slow,foreign_wires,\
		$(call kit_revision_selftest_wires,foreign,slow)),is the extraction of $(DESIGN), not of $(KIT_REVISION_SELFTEST_TOP))
	$(call kit_revision_rejects,lone_wires,$(call kit_revision_selftest_session,kit,slow,lone_wires,\
		$(call kit_revision_selftest_wires,alone,slow)),no SPEF $(KIT_REVISION_SELFTEST_DIR)/alone)
	$(call kit_revision_rejects,missing_wires,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
		VIEWS_DIR=$(KIT_REVISION_SELFTEST_DIR)/none KIT_REVISION_DIR=$(KIT_REVISION_SELFTEST_DIR)/none \
		$(KIT_REVISION_SELFTEST_DIR)/none/$(KIT_REVISION_SELFTEST_LEVEL)/inputs.sha256,\
		FAIL: no $(KIT_REVISION_SELFTEST_DIR)/none/views)

# Time at 0.1.3 a path that no timing path follows
	printf '1\tmax\t{^ adc0_valid} {^ dac0_valid}\n' > $(KIT_REVISION_SELFTEST_DIR)/unconnected.tsv
	$(call kit_revision_rejects,unconnected_path,$(call kit_revision_selftest_session,signoff,slow,unconnected_path,\
		KIT_RETIME=$(KIT_REVISION_SELFTEST_DIR)/unconnected.tsv),path 1 is not found at revision 0.1.3)

# Give the summary facts of the wrong revision, facts without their end, and a report line it cannot read
	@for fault in revision truncated unread; do cp -rP $(KIT_REVISION_SELFTEST_FACTS) $(KIT_REVISION_SELFTEST_DIR)/$$fault; done
	cp -P $(KIT_REVISION_SELFTEST_FACTS)/signoff.func.slow/* $(KIT_REVISION_SELFTEST_DIR)/revision/kit.func.slow/
	sed -i '/^complete$$/d' $(KIT_REVISION_SELFTEST_DIR)/truncated/kit.func.typ/facts.tsv
	echo "Startpoint lost" >> $(KIT_REVISION_SELFTEST_DIR)/unread/kit.scan_shift.fast/paths.rpt
	$(call kit_revision_rejects,revision_facts,$(call kit_revision_level_summary,$(KIT_REVISION_SELFTEST_LEVEL),\
		$(KIT_REVISION_SELFTEST_DIR)/revision),is timed on the signoff basis at 0.1.3, not kit at 0.1.4)
	$(call kit_revision_rejects,truncated_facts,$(call kit_revision_level_summary,$(KIT_REVISION_SELFTEST_LEVEL),\
		$(KIT_REVISION_SELFTEST_DIR)/truncated),facts.tsv lacks complete)
	$(call kit_revision_rejects,unread_report,$(call kit_revision_level_summary,$(KIT_REVISION_SELFTEST_LEVEL),\
		$(KIT_REVISION_SELFTEST_DIR)/unread),unread line: Startpoint lost)
	@echo "PASS: the sessions refuse a library of the wrong revision and wires of another basis, and the summary refuses wrong facts"
