# Timing at the flow platform's library revision

# Each level is timed on sign-off's extraction with the flow platform's copy
# of the standard-cell library (revision 0.1.3) and, in the functional mode
# at the slow and fast corners and wherever a path fails, with sign-off's,
# the kit's own (revision 0.1.4).
# The routed databases and the wires are never made here and carry no dates
# that make could trust, so the sessions restart when the checksum of their
# inputs, those files among them, changes.
PLATFORM_REVISION_DIR := $(BUILD)/platform_revision
PLATFORM_REVISION_CASES := $(foreach mode,$(POST_LAYOUT_MODES),$(foreach corner,$(POST_LAYOUT_CORNERS),$(mode).$(corner)))
PLATFORM_REVISION_COMPARED := func.slow func.fast
PLATFORM_REVISION_SELFTEST_LEVEL := $(LEVEL_2LANE)

platform_revision_number = $(if $(filter platform,$(1)),0.1.3,0.1.4)
platform_revision_log = sed '/$(notdir $(firstword $(PNR)))/d'
platform_revision_spefs = $(foreach corner,$(POST_LAYOUT_CORNERS),$(call post_layout_spef,$(1),$(corner)))
platform_revision_cases = --modes $(POST_LAYOUT_MODES) --corners $(POST_LAYOUT_CORNERS) --compared $(PLATFORM_REVISION_COMPARED)

# Summary of one level: $(1) level, $(2) folder of its sessions
platform_revision_level_summary = python3 scripts/platform_revision.py level $(1) $(2) $(platform_revision_cases) \
	--database $(post_layout_database_$(1)) --signoff $(post_layout_signoff_$(1)) \
	--signoff-corner $(foreach corner,$(POST_LAYOUT_CORNERS),$(corner)=$(post_layout_signoff_corner_$(corner)))

# Command of one session: $(1) level, $(2) library basis, $(3) mode, $(4) corner, $(5) folder,
# $(6) settings that replace the level's own
platform_revision_command = $(filter-out SDC=%,$(call post_layout_environment,$(1),$(2))) SDC=$(call post_layout_sdc,$(1),$(3)) \
	REVISION_DATABASE=$(post_layout_database_$(1)) REVISION_MODE=$(3) REVISION_CORNER=$(4) REVISION_WORK=$(5) \
	REVISION_SPEF=$(call post_layout_spef,$(1),$(4)) REVISION_ASKED=$(call platform_revision_number,$(2)) \
	$(if $(filter signoff,$(2)),REVISION_RETIME=$(PLATFORM_REVISION_DIR)/$(1)/platform.$(3).$(4)/paths.tsv) $(6) \
	$(PNR) $(PNR_OPTIONS) scripts/platform_revision.tcl

# Run one session and keep its log without the lines that name the router:
# $(1) level, $(2) library basis, $(3) case as MODE.CORNER
define platform_revision_session
	@mkdir -p $(@D)
	@rm -f $@
	@echo "Timing $(1) in $(basename $(3)) mode at $(subst .,,$(suffix $(3))) with revision $(call platform_revision_number,$(2))"
	@$(call platform_revision_command,$(1),$(2),$(basename $(3)),$(subst .,,$(suffix $(3))),$(@D)) 2>&1 | \
		$(platform_revision_log) > $(@D)/session.log || \
		{ tail -4 $(@D)/session.log; echo "FAIL: the session of $(1) in $(3) at revision $(call platform_revision_number,$(2)) stopped"; exit 1; }
	@grep -E "^(Worst|Explained|Retimed|Wrote)" $(@D)/session.log | sed 's/^/  /'
endef

.PHONY: platform-revision platform-revision-selftest $(addprefix platform-revision-,$(POST_LAYOUT_LEVELS))

platform-revision: $(PLATFORM_REVISION_DIR)/summary.txt
	@sed -n '/^Timing$$/,$$p' $<

$(PLATFORM_REVISION_DIR)/summary.txt: $(foreach level,$(POST_LAYOUT_LEVELS),$(PLATFORM_REVISION_DIR)/$(level)/summary.txt)
	python3 scripts/platform_revision.py levels $(foreach level,$(POST_LAYOUT_LEVELS),$(level)=$(PLATFORM_REVISION_DIR)/$(level)) \
		$(platform_revision_cases) --output $@ > $@.log || { tail -4 $@.log; exit 1; }

# Time one level
define platform_revision_level
platform-revision-$(1): $(PLATFORM_REVISION_DIR)/$(1)/summary.txt
	@sed -n '/^Timing$$$$/,$$$$p' $$<

# Take the level's inputs, and stop unless the wires of every corner are there
$(PLATFORM_REVISION_DIR)/$(1)/inputs.sha256: FORCE
	@for file in $(post_layout_database_$(1)) $(call platform_revision_spefs,$(1)); do \
		test -f $$$$file || { echo "FAIL: no $$$$file"; exit 1; }; done
	$$(call checksum,$(post_layout_database_$(1)) $(call platform_revision_spefs,$(1)) scripts/platform_revision.tcl \
		scripts/endpoint_slacks.tcl \
		$(POST_LAYOUT_SETTINGS) flow/settings.tcl flow/timing_match.tcl $(call post_layout_level_settings,$(1)) \
		$(foreach mode,$(POST_LAYOUT_MODES),$(call post_layout_sdc,$(1),$(mode))) constraints/common.tcl constraints/clocks.tcl)

$(PLATFORM_REVISION_DIR)/$(1)/platform.%/facts.tsv: $(PLATFORM_REVISION_DIR)/$(1)/inputs.sha256
	$$(call platform_revision_session,$(1),platform,$$*)

$(PLATFORM_REVISION_DIR)/$(1)/signoff.%/facts.tsv: $(PLATFORM_REVISION_DIR)/$(1)/platform.%/facts.tsv
	$$(call platform_revision_session,$(1),signoff,$$*)

# Time the failing paths of the other cases at 0.1.4, then write the summary
$(PLATFORM_REVISION_DIR)/$(1)/summary.txt: $(foreach case,$(PLATFORM_REVISION_CASES),$(PLATFORM_REVISION_DIR)/$(1)/platform.$(case)/facts.tsv) \
		$(foreach case,$(PLATFORM_REVISION_COMPARED),$(PLATFORM_REVISION_DIR)/$(1)/signoff.$(case)/facts.tsv) scripts/platform_revision.py
	@rm -f $$@
	@for case in $(filter-out $(PLATFORM_REVISION_COMPARED),$(PLATFORM_REVISION_CASES)); do \
		if test -s $$(@D)/platform.$$$$case/paths.tsv; then \
			$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$(@D)/signoff.$$$$case/facts.tsv || exit 1; fi; done
	$(call platform_revision_level_summary,$(1),$$(@D)) > $$@.log || { tail -4 $$@.log; exit 1; }
endef
$(foreach level,$(POST_LAYOUT_LEVELS),$(eval $(call platform_revision_level,$(level))))

# Show that a session stops on a library of the wrong revision and on wires
# of another basis, and that the summary refuses facts of the wrong revision
# or incomplete ones
PLATFORM_REVISION_SELFTEST_DIR := $(PLATFORM_REVISION_DIR)/selftest
PLATFORM_REVISION_SELFTEST_TOP := $(call post_layout_design,$(PLATFORM_REVISION_SELFTEST_LEVEL))
PLATFORM_REVISION_SELFTEST_FACTS := $(PLATFORM_REVISION_DIR)/$(PLATFORM_REVISION_SELFTEST_LEVEL)
platform_revision_selftest_spef = $(call post_layout_spef,$(PLATFORM_REVISION_SELFTEST_LEVEL),$(1))

# Run a command that must fail, and require the line that names the fault: $(1) name, $(2) command, $(3) line
define platform_revision_rejects
	@echo "Checking that $(1) is refused"
	@if $(2) 2>&1 | $(platform_revision_log) > $(PLATFORM_REVISION_SELFTEST_DIR)/$(1).log; then \
		echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(PLATFORM_REVISION_SELFTEST_DIR)/$(1).log || \
		{ tail -4 $(PLATFORM_REVISION_SELFTEST_DIR)/$(1).log; echo "FAIL: no line $(strip $(3)) for $(1)"; exit 1; }
	@grep -h -o "$(strip $(3)).*" $(PLATFORM_REVISION_SELFTEST_DIR)/$(1).log | head -1 | sed 's/^/  /'
endef

# Session of the self-test's level in the functional mode: $(1) basis, $(2) corner, $(3) name, $(4) settings
platform_revision_selftest_session = $(call platform_revision_command,$(PLATFORM_REVISION_SELFTEST_LEVEL),$(1),func,$(2),$(PLATFORM_REVISION_SELFTEST_DIR)/$(3),$(4))
platform_revision_selftest_wires = REVISION_SPEF=$(PLATFORM_REVISION_SELFTEST_DIR)/$(1)/$(PLATFORM_REVISION_SELFTEST_TOP).$(2).spef
PLATFORM_REVISION_SELFTEST_PDK := $(PLATFORM_REVISION_SELFTEST_DIR)/pdk/ihp-sg13g2/libs.ref
PLATFORM_REVISION_SELFTEST_FLOW := $(PLATFORM_REVISION_SELFTEST_DIR)/flow/platforms/ihp-sg13g2

platform-revision-selftest: $(PLATFORM_REVISION_SELFTEST_FACTS)/summary.txt
	@rm -rf $(PLATFORM_REVISION_SELFTEST_DIR)
	@mkdir -p $(PLATFORM_REVISION_SELFTEST_DIR)
	$(call platform_revision_rejects,bogus_library,$(call platform_revision_selftest_session,bogus,slow,bogus_library),\
		POST_LAYOUT_LIBRARY is 'bogus')

# Present the kit's library as the platform's copy, and the platform's as the kit's, beside the other views
	@mkdir -p $(PLATFORM_REVISION_SELFTEST_FLOW)/lib $(PLATFORM_REVISION_SELFTEST_PDK)/sg13g2_stdcell/lib
	@for view in $(PLATFORM_DIR)/*; do \
		test $$(basename $$view) = lib || ln -s $$view $(PLATFORM_REVISION_SELFTEST_FLOW)/; done
	@for view in $(PDK_ROOT)/ihp-sg13g2/libs.ref/*; do \
		test $$(basename $$view) = sg13g2_stdcell || ln -s $$view $(PLATFORM_REVISION_SELFTEST_PDK)/; done
	cp $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib $(PLATFORM_REVISION_SELFTEST_FLOW)/lib/
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib $(PLATFORM_REVISION_SELFTEST_PDK)/sg13g2_stdcell/lib/
	$(call platform_revision_rejects,kit_as_platform,$(call platform_revision_selftest_session,platform,slow,kit_as_platform,\
		FLOW_HOME=$(PLATFORM_REVISION_SELFTEST_DIR)/flow),has revision 0.1.4, not 0.1.3)
	$(call platform_revision_rejects,platform_as_kit,$(call platform_revision_selftest_session,signoff,slow,platform_as_kit,\
		PDK_ROOT=$(PLATFORM_REVISION_SELFTEST_DIR)/pdk),has revision 0.1.3, not 0.1.4)
	$(call platform_revision_rejects,unasked_revision,$(call platform_revision_selftest_session,platform,slow,unasked_revision,\
		REVISION_ASKED=0.1.4),not the 0.1.4 that the run asks for)

# Write wires of other bases beside the real ones: unscaled, another
# extraction at one corner, another design's, and one corner alone
	@for basis in unscaled mixed foreign alone; do mkdir -p $(PLATFORM_REVISION_SELFTEST_DIR)/$$basis; \
		for corner in $(POST_LAYOUT_CORNERS); do \
			ln -s $(abspath $(call platform_revision_selftest_spef,$$corner)) $(PLATFORM_REVISION_SELFTEST_DIR)/$$basis/; done; done
	@rm $(PLATFORM_REVISION_SELFTEST_DIR)/unscaled/*.slow.spef $(PLATFORM_REVISION_SELFTEST_DIR)/mixed/*.typ.spef \
		$(PLATFORM_REVISION_SELFTEST_DIR)/foreign/*.slow.spef $(PLATFORM_REVISION_SELFTEST_DIR)/alone/*.typ.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' $(call platform_revision_selftest_spef,slow) \
		> $(PLATFORM_REVISION_SELFTEST_DIR)/unscaled/$(PLATFORM_REVISION_SELFTEST_TOP).slow.spef
	awk '!done && /^\*D_NET/ {$$3 = 2 * $$3; done = 1} {print}' $(call platform_revision_selftest_spef,typ) \
		> $(PLATFORM_REVISION_SELFTEST_DIR)/mixed/$(PLATFORM_REVISION_SELFTEST_TOP).typ.spef
	sed 's/^\*DESIGN .*/*DESIGN "$(DESIGN)"/' $(call platform_revision_selftest_spef,slow) \
		> $(PLATFORM_REVISION_SELFTEST_DIR)/foreign/$(PLATFORM_REVISION_SELFTEST_TOP).slow.spef
	$(call platform_revision_rejects,unscaled_wires,$(call platform_revision_selftest_session,platform,slow,unscaled_wires,\
		$(call platform_revision_selftest_wires,unscaled,slow)),not sign-off's extraction at the slow corner)
	$(call platform_revision_rejects,mixed_wires,$(call platform_revision_selftest_session,platform,fast,mixed_wires,\
		$(call platform_revision_selftest_wires,mixed,fast)),are not one extraction scaled by corner)
	$(call platform_revision_rejects,foreign_wires,$(call platform_revision_selftest_session,platform,slow,foreign_wires,\
		$(call platform_revision_selftest_wires,foreign,slow)),is the extraction of $(DESIGN), not of $(PLATFORM_REVISION_SELFTEST_TOP))
	$(call platform_revision_rejects,lone_wires,$(call platform_revision_selftest_session,platform,slow,lone_wires,\
		$(call platform_revision_selftest_wires,alone,slow)),no SPEF $(PLATFORM_REVISION_SELFTEST_DIR)/alone)
	$(call platform_revision_rejects,missing_wires,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
		VIEWS_DIR=$(PLATFORM_REVISION_SELFTEST_DIR)/none PLATFORM_REVISION_DIR=$(PLATFORM_REVISION_SELFTEST_DIR)/none \
		$(PLATFORM_REVISION_SELFTEST_DIR)/none/$(PLATFORM_REVISION_SELFTEST_LEVEL)/inputs.sha256,\
		FAIL: no $(PLATFORM_REVISION_SELFTEST_DIR)/none/views)

# Time at 0.1.4 a path that no timing path follows
	printf '1\tmax\t{^ adc0_valid} {^ dac0_valid}\n' > $(PLATFORM_REVISION_SELFTEST_DIR)/unconnected.tsv
	$(call platform_revision_rejects,unconnected_path,$(call platform_revision_selftest_session,signoff,slow,unconnected_path,\
		REVISION_RETIME=$(PLATFORM_REVISION_SELFTEST_DIR)/unconnected.tsv),path 1 is not found at revision 0.1.4)

# Give the summary facts of the wrong revision, facts without their end, and a report line it cannot read
	@for fault in revision truncated unread; do cp -rP $(PLATFORM_REVISION_SELFTEST_FACTS) $(PLATFORM_REVISION_SELFTEST_DIR)/$$fault; done
	cp -P $(PLATFORM_REVISION_SELFTEST_FACTS)/signoff.func.slow/* $(PLATFORM_REVISION_SELFTEST_DIR)/revision/platform.func.slow/
	sed -i '/^complete$$/d' $(PLATFORM_REVISION_SELFTEST_DIR)/truncated/platform.func.typ/facts.tsv
	echo "Startpoint lost" >> $(PLATFORM_REVISION_SELFTEST_DIR)/unread/platform.scan_shift.fast/paths.rpt
	$(call platform_revision_rejects,revision_facts,$(call platform_revision_level_summary,$(PLATFORM_REVISION_SELFTEST_LEVEL),\
		$(PLATFORM_REVISION_SELFTEST_DIR)/revision),is timed on the signoff basis at 0.1.4, not platform at 0.1.3)
	$(call platform_revision_rejects,truncated_facts,$(call platform_revision_level_summary,$(PLATFORM_REVISION_SELFTEST_LEVEL),\
		$(PLATFORM_REVISION_SELFTEST_DIR)/truncated),facts.tsv lacks complete)
	$(call platform_revision_rejects,unread_report,$(call platform_revision_level_summary,$(PLATFORM_REVISION_SELFTEST_LEVEL),\
		$(PLATFORM_REVISION_SELFTEST_DIR)/unread),unread line: Startpoint lost)
	@echo "PASS: the sessions refuse a library of the wrong revision and wires of another basis, and the summary refuses wrong facts"
