# Hand-off view checks

DESIGN ?= hermippe
BUILD ?= build

# Take the committed views of each revision, and the routed DEF beside its built views
CHECK_VIEWS ?= views
CHECK_VIEWS_DEF_DIR ?= $(BUILD)/views
CHECK_VIEWS_REVISIONS ?= base eco meco hermippe_125 hermippe_2lane hermippe_lp hermippe_1k
ifeq ($(origin REV),command line)
CHECK_VIEWS_REVISIONS := $(REV)
endif
CHECK_VIEWS_CORNERS := slow typ fast
CHECK_VIEWS_MODES := func scan_shift
CHECK_VIEWS_WORK = $(BUILD)/check_views
CHECK_VIEWS_SELFTEST = $(CHECK_VIEWS_WORK)/selftest
CHECK_VIEWS_TOOL_NAMES = $(notdir $(SYNTH) $(PNR) $(SIM) $(EQUIV)) openroad opensta yosys klayout signoff

# Name the views of a revision after its top
CHECK_VIEWS_DESIGN_hermippe_2lane := hermippe_2lane
CHECK_VIEWS_DESIGN_hermippe_1k := hermippe_1k
check_views_design = $(or $(CHECK_VIEWS_DESIGN_$(1)),$(DESIGN))

# Run the SDC check: $(1) folder of the views, $(2) SDC, $(3) mode, $(4) corner, $(5) work folder,
# $(6) the top, if it is not the base's, and $(7) the library revision's tag of the model, if any
CHECK_VIEWS_SDC_SCRIPT ?= scripts/check_integration_sdc.tcl
check_views_sdc = VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_LIB=$(1)/$(or $(6),$(DESIGN)).$(7)$(4).lib \
	VIEW_LEF=$(1)/$(or $(6),$(DESIGN)).lef VIEW_SDC=$(2) VIEW_DIR=$(5) VIEW_TOOL_NAMES="$(CHECK_VIEWS_TOOL_NAMES)" \
	$(if $(6),VIEW_DESIGN=$(6)) $(PNR) $(PNR_OPTIONS) $(CHECK_VIEWS_SDC_SCRIPT)

CHECK_VIEWS_ABSTRACT := $(addprefix check-views-abstract-,$(CHECK_VIEWS_REVISIONS))
CHECK_VIEWS_SDC := $(addprefix check-views-sdc-,$(CHECK_VIEWS_REVISIONS))
.PHONY: check-views check-views-selftest check-views-spef check-views-spef-selftest check-views-sets $(CHECK_VIEWS_ABSTRACT) \
	$(CHECK_VIEWS_SDC)

check-views: check-views-sets $(CHECK_VIEWS_ABSTRACT) $(CHECK_VIEWS_SDC)
	@echo "check-views: all checks passed for $(CHECK_VIEWS_REVISIONS)"

# Hold each abstract to the routed DEF of its revision
$(CHECK_VIEWS_ABSTRACT): check-views-abstract-%:
	@mkdir -p $(CHECK_VIEWS_WORK)/$*
	python3 scripts/check_abstract.py $(CHECK_VIEWS)/$*/$(call check_views_design,$*).lef \
		$(CHECK_VIEWS_DEF_DIR)/$*/$(call check_views_design,$*).def 2>&1 | \
		tee $(CHECK_VIEWS_WORK)/$*/abstract.log

# Read, link and time each mode's SDC of each corner with that corner's
# model, in the set of sign-off's basis and in the platform's revision
# Every run goes on after a failure, so that all slacks are printed, and
# make fails after.
CHECK_VIEWS_SETS := - rev0_1_3.
CHECK_VIEWS_PLATFORM_TAG := $(lastword $(CHECK_VIEWS_SETS))
$(CHECK_VIEWS_SDC): check-views-sdc-%:
	@mkdir -p $(CHECK_VIEWS_WORK)/$*
	@status=0; \
	for set in $(CHECK_VIEWS_SETS); do \
		tag=$${set#-}; \
		for mode in $(CHECK_VIEWS_MODES); do \
			for corner in $(CHECK_VIEWS_CORNERS); do \
				report=$(CHECK_VIEWS_WORK)/$*/sdc.$$tag$$mode.$$corner.rpt; \
				sdc=$(CHECK_VIEWS)/$*/$(call check_views_design,$*).$$tag$$mode.$$corner.sdc; \
				echo "Checking $$sdc"; \
				$(call check_views_sdc,$(CHECK_VIEWS)/$*,$$sdc,$$mode,$$corner,$(CHECK_VIEWS_WORK)/$*,$(CHECK_VIEWS_DESIGN_$*),$$tag) \
					> $$report 2>&1 || status=1; \
				grep -q "^PASS integration SDC" $$report || status=1; \
				awk '/^FAIL/ && ++count > 20 {next} /^(FAIL|PASS|Slack|Integration)/' $$report; \
			done; \
		done; \
	done; \
	exit $$status

# Require both sets of every revision, each model named after its set and corner
check_views_sets = python3 scripts/check_view_sets.py --sets $(CHECK_VIEWS_SETS) --corners $(CHECK_VIEWS_CORNERS) \
	--modes $(CHECK_VIEWS_MODES) --levels
check-views-sets:
	$(check_views_sets) $(foreach revision,$(CHECK_VIEWS_REVISIONS),$(CHECK_VIEWS)/$(revision)=$(call check_views_design,$(revision)))

# Hold each view SPEF to sign-off's extraction of the same DEF in the last
# sign-off run of its level
check_views_spef_pairs = $(foreach corner,$(CHECK_VIEWS_CORNERS),$(CHECK_VIEWS_DEF_DIR)/$(1)/$(call check_views_design,$(1)).$(corner).spef=$(post_layout_signoff_$(1))/parasitics/$(post_layout_signoff_corner_$(corner)).spef)
check-views-spef:
	python3 scripts/check_view_spef.py $(foreach revision,$(CHECK_VIEWS_REVISIONS),$(call check_views_spef_pairs,$(revision)))

# Show that the check fails on the router's own extraction of the base, and
# on sign-off's extraction with the fast corner's capacitance scale or with
# a divider that splits the flat names
check_views_spef_one = python3 scripts/check_view_spef.py \
	$(CHECK_VIEWS_SELFTEST)/$(1).slow.spef=$(post_layout_signoff_base)/parasitics/$(post_layout_signoff_corner_slow).spef
check-views-spef-selftest:
	@mkdir -p $(CHECK_VIEWS_SELFTEST)
	ROUTER_SPEF_DATABASE=$(BUILD)/detail_route/$(DESIGN).odb ROUTER_SPEF=$(CHECK_VIEWS_SELFTEST)/router.slow.spef \
		$(PNR) $(PNR_OPTIONS) scripts/router_spef.tcl > $(CHECK_VIEWS_SELFTEST)/router.log 2>&1 || \
		{ tail -5 $(CHECK_VIEWS_SELFTEST)/router.log; exit 1; }
	sed '1,20s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(post_layout_signoff_base)/parasitics/$(post_layout_signoff_corner_slow).spef \
		> $(CHECK_VIEWS_SELFTEST)/rescaled.slow.spef
	sed '1,20s/^\*DIVIDER .*/*DIVIDER \//' $(post_layout_signoff_base)/parasitics/$(post_layout_signoff_corner_slow).spef \
		> $(CHECK_VIEWS_SELFTEST)/divided.slow.spef
	$(call check_views_rejects,router,$(call check_views_spef_one,router),^FAIL .*router.slow.spef: body line,a SPEF from the router's extraction)
	$(call check_views_rejects,rescaled,$(call check_views_spef_one,rescaled),^FAIL .*rescaled.slow.spef: \*C_UNIT 0.88 PF against 1.12 PF,a SPEF with another corner's capacitance scale)
	$(call check_views_rejects,divided,$(call check_views_spef_one,divided),^FAIL .*divided.slow.spef: \*DIVIDER / against \|,a SPEF whose divider splits the flat names)

# Show that the checks reject faulty copies of the base's views
CHECK_VIEWS_GOOD = $(CHECK_VIEWS)/base
check_views_abstract = python3 scripts/check_abstract.py $(CHECK_VIEWS_SELFTEST)/$(1).lef $(CHECK_VIEWS_DEF_DIR)/base/$(DESIGN).def
check_views_faulty_sdc = $(call check_views_sdc,$(CHECK_VIEWS_GOOD),$(CHECK_VIEWS_SELFTEST)/$(1).sdc,$(1),slow,$(CHECK_VIEWS_SELFTEST))
check_views_platform_sdc = $(call check_views_sdc,$(CHECK_VIEWS_GOOD),$(CHECK_VIEWS_SELFTEST)/$(1).sdc,$(1),slow,$(CHECK_VIEWS_SELFTEST),,$(CHECK_VIEWS_PLATFORM_TAG))
CHECK_VIEWS_PLATFORM_LATENCY = $(CHECK_VIEWS_DEF_DIR)/work/base/latency.$(CHECK_VIEWS_PLATFORM_TAG)func

# Link the base's views into a folder, all but one file: $(1) folder, $(2) file
check_views_link_set = rm -rf $(1); mkdir -p $(1); for file in $(CHECK_VIEWS_GOOD)/*; do ln -s $$(realpath $$file) $(1)/; done; rm $(1)/$(2)

# Require a check to fail on a faulty copy and to print the expected line:
# $(1) copy, $(2) check command, $(3) expected line, $(4) fault in words
define check_views_rejects
	@if $(2) > $(CHECK_VIEWS_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL: the check passed $(4)"; exit 1; \
	fi
	@grep -m 1 -E "$(3)" $(CHECK_VIEWS_SELFTEST)/$(1).log || \
		{ echo "FAIL: the check did not name $(4)"; tail -20 $(CHECK_VIEWS_SELFTEST)/$(1).log; exit 1; }
	@echo "PASS: the check rejects $(4)"
endef

check-views-selftest:
	@mkdir -p $(CHECK_VIEWS_SELFTEST)
	python3 scripts/check_views_mutant.py $(CHECK_VIEWS_GOOD)/$(DESIGN).lef $(CHECK_VIEWS_SELFTEST)/obstructed.lef \
		--obstruct Metal2 TopMetal2
	python3 scripts/check_views_mutant.py $(CHECK_VIEWS_GOOD)/$(DESIGN).lef $(CHECK_VIEWS_SELFTEST)/inset_pin.lef \
		--pin stim_strobe --move 0 -0.24
	python3 scripts/check_views_mutant.py $(CHECK_VIEWS_GOOD)/$(DESIGN).lef $(CHECK_VIEWS_SELFTEST)/no_antenna.lef \
		--pin adc0_valid --drop ANTENNAGATEAREA
	python3 scripts/check_views_mutant.py $(CHECK_VIEWS_GOOD)/$(DESIGN).lef $(CHECK_VIEWS_SELFTEST)/moved_pin.lef \
		--pin dac0_valid --move 1 0
	{ cat $(CHECK_VIEWS_GOOD)/$(DESIGN).func.slow.sdc; \
		echo 'set_input_delay 1.0 -clock clk [get_pins lane[0].u_engine.x/D]'; } > $(CHECK_VIEWS_SELFTEST)/inner_pin.sdc
	{ cat $(CHECK_VIEWS_GOOD)/$(DESIGN).func.slow.sdc; \
		echo 'set_input_delay 1.0 -clock clk -reference_pin [get_pins {lane[3].u_store.x/CLK}] [get_ports adc0_valid]'; \
		} > $(CHECK_VIEWS_SELFTEST)/reference_pin.sdc
	{ cat $(CHECK_VIEWS_GOOD)/$(DESIGN).func.slow.sdc; echo 'source /opt/signoff/sdc.tcl'; } \
		> $(CHECK_VIEWS_SELFTEST)/machine_path.sdc
	tclsh scripts/integration_sdc.tcl constraints/func.sdc $(CHECK_VIEWS_SELFTEST)/single_number.sdc base \
		slow $(CHECK_VIEWS_DEF_DIR)/work/base/latency.func.slow.tcl fast $(CHECK_VIEWS_DEF_DIR)/work/base/latency.func.fast.tcl \
		$(VIEWS_RESET_CLOCKS) > $(CHECK_VIEWS_SELFTEST)/single_number.write.log
	$(call check_views_rejects,obstructed,$(call check_views_abstract,obstructed),^FAIL notch OBS Metal2,a Metal2 obstruction over the notch)
	@grep -m 1 "^FAIL chip_layer OBS TopMetal2" $(CHECK_VIEWS_SELFTEST)/obstructed.log || \
		{ echo "FAIL: the check did not name the TopMetal2 obstruction"; exit 1; }
	@echo "PASS: the check rejects a TopMetal2 obstruction"
	$(call check_views_rejects,inset_pin,$(call check_views_abstract,inset_pin),^FAIL touch stim_strobe:,a notch pin 0.24 um inside the outline)
	$(call check_views_rejects,no_antenna,$(call check_views_abstract,no_antenna),^FAIL antenna adc0_valid:,an input pin without its gate area)
	$(call check_views_rejects,moved_pin,$(call check_views_abstract,moved_pin),^FAIL pins dac0_valid:,a pin 1 um away from the DEF's)
	$(call check_views_rejects,inner_pin,$(call check_views_faulty_sdc,inner_pin),^FAIL object inner_pin line [0-9]+: 'get_pins',an inner pin in the SDC)
	$(call check_views_rejects,reference_pin,$(call check_views_faulty_sdc,reference_pin),^FAIL object reference_pin line [0-9]+: '-reference_pin',a reference pin in the SDC)
	$(call check_views_rejects,machine_path,$(call check_views_faulty_sdc,machine_path),^FAIL path machine_path line [0-9]+: holds /opt/signoff/sdc.tcl,a path of the build machine in the SDC)
	$(call check_views_rejects,single_number,$(call check_views_faulty_sdc,single_number),^FAIL slack single_number slow: hold slack -[0-9.]+ ns,an SDC with the fast corner's arrivals in its -min delays read at the slow corner)
	$(MAKE) --no-print-directory check-views-selftest-sets
	$(MAKE) --no-print-directory check-views-selftest-2lane
	@echo "check-views-selftest: the checks reject every faulty copy"

# Show that the checks reject faulty copies of the base's set at the
# platform's revision: its slow model taken from the main set, named as it
# is there or renamed, a missing constraint file, and an SDC with the fast
# corner's arrivals
.PHONY: check-views-selftest-sets
check-views-selftest-sets:
	@mkdir -p $(CHECK_VIEWS_SELFTEST)
	@$(call check_views_link_set,$(CHECK_VIEWS_SELFTEST)/main_model,$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)slow.lib)
	cp $(CHECK_VIEWS_GOOD)/$(DESIGN).slow.lib $(CHECK_VIEWS_SELFTEST)/main_model/$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)slow.lib
	@$(call check_views_link_set,$(CHECK_VIEWS_SELFTEST)/renamed_model,$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)slow.lib)
	sed '1,5s/^library ($(DESIGN)_slow)/library ($(DESIGN)_$(subst .,_,$(CHECK_VIEWS_PLATFORM_TAG))slow)/' $(CHECK_VIEWS_GOOD)/$(DESIGN).slow.lib \
		> $(CHECK_VIEWS_SELFTEST)/renamed_model/$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)slow.lib
	@$(call check_views_link_set,$(CHECK_VIEWS_SELFTEST)/missing_sdc,$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)scan_shift.fast.sdc)
	tclsh scripts/integration_sdc.tcl constraints/func.sdc $(CHECK_VIEWS_SELFTEST)/single_number_platform.sdc base \
		slow $(CHECK_VIEWS_PLATFORM_LATENCY).slow.tcl fast $(CHECK_VIEWS_PLATFORM_LATENCY).fast.tcl \
		$(VIEWS_RESET_CLOCKS) > $(CHECK_VIEWS_SELFTEST)/single_number_platform.write.log
	$(call check_views_rejects,main_model,$(check_views_sets) $(CHECK_VIEWS_SELFTEST)/main_model=$(DESIGN),^FAIL .*main_model/$(DESIGN).$(CHECK_VIEWS_PLATFORM_TAG)slow.lib holds library $(DESIGN)_slow,the main set's model in the platform's set)
	$(call check_views_rejects,renamed_model,$(check_views_sets) $(CHECK_VIEWS_SELFTEST)/renamed_model=$(DESIGN),^FAIL .*at slow equals the main set's,the main set's model renamed for the platform's set)
	$(call check_views_rejects,missing_sdc,$(check_views_sets) $(CHECK_VIEWS_SELFTEST)/missing_sdc=$(DESIGN),^FAIL .*no integration SDC .*$(CHECK_VIEWS_PLATFORM_TAG)scan_shift.fast.sdc,a set without one of its SDC files)
	$(call check_views_rejects,single_number_platform,$(call check_views_platform_sdc,single_number_platform),^FAIL slack single_number_platform slow: hold slack -[0-9.]+ ns,an SDC of the platform's set with the fast corner's arrivals read at the slow corner)

# Show that the checks reject faulty copies of the two-lane derivative's
# views, and the four-lane views in its place
CHECK_VIEWS_2LANE = $(CHECK_VIEWS)/hermippe_2lane
CHECK_VIEWS_2LANE_DEF = $(CHECK_VIEWS_DEF_DIR)/hermippe_2lane/hermippe_2lane.def
CHECK_VIEWS_2LANE_LATENCY = $(CHECK_VIEWS_DEF_DIR)/work/hermippe_2lane/latency.func
check_views_2lane_sdc = $(call check_views_sdc,$(CHECK_VIEWS_2LANE),$(CHECK_VIEWS_SELFTEST)/$(1).sdc,$(1),slow,$(CHECK_VIEWS_SELFTEST),hermippe_2lane)

.PHONY: check-views-selftest-2lane
check-views-selftest-2lane:
	@mkdir -p $(CHECK_VIEWS_SELFTEST)
	python3 scripts/check_views_mutant.py $(CHECK_VIEWS_2LANE)/hermippe_2lane.lef $(CHECK_VIEWS_SELFTEST)/moved_pin_2lane.lef \
		--pin 'dac1_channel[8]' --move 1 0
	{ cat $(CHECK_VIEWS_2LANE)/hermippe_2lane.func.slow.sdc; \
		echo 'set_input_delay 1.0 -clock clk [get_ports {adc3_sample[0]}]'; } > $(CHECK_VIEWS_SELFTEST)/four_lane_port.sdc
	tclsh scripts/integration_sdc.tcl constraints/func.sdc $(CHECK_VIEWS_SELFTEST)/single_number_2lane.sdc hermippe_2lane \
		slow $(CHECK_VIEWS_2LANE_LATENCY).slow.tcl fast $(CHECK_VIEWS_2LANE_LATENCY).fast.tcl \
		$(VIEWS_RESET_CLOCKS) > $(CHECK_VIEWS_SELFTEST)/single_number_2lane.write.log
	$(call check_views_rejects,moved_pin_2lane,python3 scripts/check_abstract.py $(CHECK_VIEWS_SELFTEST)/moved_pin_2lane.lef $(CHECK_VIEWS_2LANE_DEF),^FAIL pins dac1_channel\[8\]:,a derivative's pin 1 um away from the DEF's)
	$(call check_views_rejects,four_lane_abstract,python3 scripts/check_abstract.py $(CHECK_VIEWS_GOOD)/$(DESIGN).lef $(CHECK_VIEWS_2LANE_DEF),^FAIL parse input: .*no MACRO hermippe_2lane,the four-lane abstract for the derivative)
	$(call check_views_rejects,four_lane_port,$(call check_views_2lane_sdc,four_lane_port),^FAIL message four_lane_port slow: .*adc3_sample,a four-lane port in the derivative's SDC)
	$(call check_views_rejects,single_number_2lane,$(call check_views_2lane_sdc,single_number_2lane),^FAIL slack single_number_2lane slow: hold slack -[0-9.]+ ns,a derivative's SDC with the fast corner's arrivals in its -min delays read at the slow corner)
