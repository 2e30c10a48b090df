# Hand-off views

# The views of revision REV go to $(VIEWS_DIR)/views/REV and the sessions'
# own files to $(VIEWS_DIR)/views/work/REV. The routed revision must exist,
# because the views read it without remaking it.
ifeq ($(ECO_DIR),)
$(error Include scripts/views.mk after the Makefile has set ECO_DIR)
endif
VIEWS_DIR ?= $(BUILD)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func scan_shift

# Obstruct every layer that the block draws on, and leave TopVia2 and
# TopMetal2 to the chip's straps
VIEWS_OBSTRUCT := GatPoly Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1

# Name the views of a top
# Beside the timing models and integration constraints of sign-off's
# basis, a second set at the flow platform's library revision is named by it.
VIEWS_PLATFORM_TAG := rev0_1_3.
views_libs = $(foreach tag,$(if $(2),$(2),- $(VIEWS_PLATFORM_TAG)),$(foreach corner,$(VIEWS_CORNERS),$(1).$(subst -,,$(tag))$(corner).lib))
views_sdc = $(foreach tag,- $(VIEWS_PLATFORM_TAG),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(1).$(subst -,,$(tag))$(mode).$(corner).sdc)))
views_spef = $(foreach corner,$(VIEWS_CORNERS),$(1).$(corner).spef)
views_text = $(1).v $(1).pg.v $(call views_libs,$(1)) $(call views_spef,$(1))
views_layout = $(1).def $(1).gds $(1).odb $(1).pg.v $(1).v
views_timing = $(call views_spef,$(1)) $(call views_libs,$(1)) $(call views_sdc,$(1))
views_files = $(call views_layout,$(1)) $(1).lef $(call views_timing,$(1))
VIEWS_SDC := $(call views_sdc,$(DESIGN))
VIEWS_FILES := $(call views_files,$(DESIGN))

# Give each reset the clock of its synchronizer in the integration constraints
VIEWS_RESET_CLOCKS := rst_n=clk link_rst_n=link_clk

VIEWS_TOOL_NAMES := $(notdir $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) \
	$(firstword $(OPENROAD))) klayout opensta

.PHONY: views-base views-eco views-meco views-$(LEVEL_125) views-$(LEVEL_2LANE) views-$(LEVEL_LP)

# Write the views of one revision: $(1) names it, $(2) is its routed
# database and DEF without their extension, $(3) its merged GDS, $(4)
# ends the names of its own mode constraints, if it has them, $(5) is its
# top, $(6) the LEFs that read its DEF, and $(7) its level settings and
# the files that they source, if the sessions must read them
define views_revision
views-$(1): $(VIEWS_DIR)/views/$(1)/layout.sha256 $(VIEWS_DIR)/views/$(1)/timing.sha256

# Keep the sessions' files, which pattern rules would otherwise delete
.SECONDARY: $(addprefix $(VIEWS_DIR)/views/work/$(1)/,$(call views_text,$(5)) $(5).pins.lef \
	$(foreach tag,- $(VIEWS_PLATFORM_TAG),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),latency.$(subst -,,$(tag))$(mode).$(corner).tcl))))

# Restart on a change of the routed revision's content
$(VIEWS_DIR)/views/work/$(1)/inputs.sha256: FORCE
	@test -f $(2).odb -a -f $(2).def -a -f $(3) || { echo "No routed $(1) revision at $(2).odb, .def and $(3)"; exit 1; }
	$$(call checksum,$(2).odb $(2).def $(3))

# Strip the driving cells from the constraints of the timing models
$(VIEWS_DIR)/views/work/$(1)/sdc/func$(4).sdc: $(CONSTRAINTS) $(if $(4),$(wildcard constraints/*$(4).sdc))
	@mkdir -p $$(@D)
	for file in $$(sort constraints/func$(4).sdc constraints/func.sdc constraints/common.tcl constraints/clocks.tcl); do \
		grep -v '^set_driving_cell' $$$$file > $$(@D)/$$$$(basename $$$$file); done

# Extract the wires as sign-off does and write the timing model of each
# corner, and the netlists and pins once; the typical and fast sessions and
# those of the platform's library read the wires that the slow session writes
$(addprefix $(VIEWS_DIR)/views/work/$(1)/,$(call views_libs,$(5),-)): $(VIEWS_DIR)/views/work/$(1)/$(5).%.lib: \
		$(VIEWS_DIR)/views/work/$(1)/inputs.sha256 $(VIEWS_DIR)/views/work/$(1)/sdc/func$(4).sdc $(VIEWS_SESSION_FILES) $(7)
	$$(call views_session,$(1),$(2),$(4),$(7),signoff,$$*)
$(VIEWS_DIR)/views/work/$(1)/$(5).typ.lib $(VIEWS_DIR)/views/work/$(1)/$(5).fast.lib: $(VIEWS_DIR)/views/work/$(1)/$(5).slow.lib

$(addprefix $(VIEWS_DIR)/views/work/$(1)/,$(call views_libs,$(5),$(VIEWS_PLATFORM_TAG))): $(VIEWS_DIR)/views/work/$(1)/$(5).$(VIEWS_PLATFORM_TAG)%.lib: \
		$(VIEWS_DIR)/views/work/$(1)/$(5).slow.lib $(VIEWS_DIR)/views/work/$(1)/sdc/func$(4).sdc $(VIEWS_SESSION_FILES) $(7)
	$$(call views_session,$(1),$(2),$(4),$(7),platform,$$*)

$(addprefix $(VIEWS_DIR)/views/work/$(1)/,$(call views_spef,$(5))) $(addprefix $(VIEWS_DIR)/views/work/$(1)/$(5),.v .pg.v .pins.lef): \
		$(VIEWS_DIR)/views/work/$(1)/$(5).slow.lib
	@test -f $$@

# Find the reference pins' arrivals of each mode at each corner, with each library
$(VIEWS_DIR)/views/work/$(1)/latency.%.tcl: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/views/work/$(1)/$(5).$(corner).lib) \
		$(CONSTRAINTS) $(if $(4),$(wildcard constraints/*$(4).sdc)) flow/views_latency.tcl $(VIEWS_SESSION_FILES) $(7)
	$$(call views_latency,$(1),$(2),$(4),$(7),$$(if $$(filter $(VIEWS_PLATFORM_TAG)%,$$*),platform,signoff),$$(patsubst $(VIEWS_PLATFORM_TAG)%,%,$$*))

# Clean the text views of their tool headers
$(addprefix $(VIEWS_DIR)/views/$(1)/,$(call views_text,$(5))): $(VIEWS_DIR)/views/$(1)/%: $(VIEWS_DIR)/views/work/$(1)/% scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py text --revision $(1) $$< $$@

$(VIEWS_DIR)/views/$(1)/$(5).def: $(VIEWS_DIR)/views/work/$(1)/inputs.sha256 scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py text --revision $(1) $(2).def $$@

# Keep the block's own layout from the merged GDS
$(VIEWS_DIR)/views/$(1)/$(5).gds: $(VIEWS_DIR)/views/work/$(1)/inputs.sha256 scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py gds --top $(5) $(3) $$@

# Read the DEF into a database of OpenROAD's own
$(VIEWS_DIR)/views/$(1)/$(5).odb: $(VIEWS_DIR)/views/$(1)/$(5).def flow/views_odb.tcl
	VIEWS_LEFS="$(6)" VIEWS_DEF=$$< VIEWS_ODB=$$@ $$(OPENROAD) -no_init -exit -threads $$(THREADS) \
		flow/views_odb.tcl 2>&1 | tee $(VIEWS_DIR)/views/work/$(1)/odb.log

# Write the abstract on the outline
$(VIEWS_DIR)/views/$(1)/$(5).lef: $(VIEWS_DIR)/views/work/$(1)/$(5).pins.lef \
		$(VIEWS_DIR)/views/$(1)/$(5).def scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --def $(VIEWS_DIR)/views/$(1)/$(5).def --pins $$< \
		--tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --obstruct "$(VIEWS_OBSTRUCT)" --revision $(1) $$@

# Write the integration constraints of each mode and corner, with the budgets
# counted from the clock ports at that corner's clock arrivals
$(VIEWS_DIR)/views/$(1)/$(5).%.sdc: $(VIEWS_DIR)/views/work/$(1)/latency.%.tcl $(CONSTRAINTS) \
		$(if $(4),$(wildcard constraints/*$(4).sdc)) scripts/integration_sdc.tcl
	@mkdir -p $$(@D)
	tclsh scripts/integration_sdc.tcl constraints/$$(call views_mode,$$*)$(4).sdc $$@ $(1) \
		$$(subst .,,$$(suffix $$*)) $$< $$(subst .,,$$(suffix $$*)) $$< $(VIEWS_RESET_CLOCKS)

# Pin the layout views and the timing views by their checksums, in two files
# The layout's file stays at the released layout's values: update-views
# copies only the timing views and their file into views/.
$(VIEWS_DIR)/views/$(1)/layout.sha256: $(addprefix $(VIEWS_DIR)/views/$(1)/,$(call views_layout,$(5)) $(5).lef) scripts/clean_view.py
	python3 scripts/clean_view.py scan --forbid "$(VIEWS_TOOL_NAMES)" $(addprefix $(VIEWS_DIR)/views/$(1)/,$(call views_layout,$(5)) $(5).lef)
	cd $$(@D) && sha256sum $(call views_layout,$(5)) > layout.sha256
	@echo "Wrote $$@"

$(VIEWS_DIR)/views/$(1)/timing.sha256: $(addprefix $(VIEWS_DIR)/views/$(1)/,$(call views_timing,$(5))) scripts/clean_view.py
	python3 scripts/clean_view.py scan --forbid "$(VIEWS_TOOL_NAMES)" $(addprefix $(VIEWS_DIR)/views/$(1)/,$(call views_timing,$(5)))
	cd $$(@D) && sha256sum $(call views_timing,$(5)) > timing.sha256
	@echo "Wrote $$@"
	@cd $$(@D) && ls -l $(call views_timing,$(5)) timing.sha256
endef

# Run a view session: $(1) revision, $(2) routed database without its
# extension, $(3) end of its constraint names, $(4) level settings, $(5)
# library basis, $(6) corner
VIEWS_SESSION_FILES := flow/views.tcl flow/settings.tcl flow/post_layout.tcl flow/timing_match.tcl
views_session = VIEWS_CORNER=$(6) VIEWS_WORK=$(VIEWS_DIR)/views/work/$(1) VIEWS_DATABASE=$(2).odb VIEWS_SDC=func$(3).sdc \
	LEVEL_SETTINGS=$(firstword $(4)) POST_LAYOUT_SETTINGS=flow/post_layout.tcl POST_LAYOUT_LIBRARY=$(5) \
	$(PNR) $(PNR_OPTIONS) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views/work/$(1)/$(5).$(6).log

# Find the arrivals of one mode and corner: $(6) is MODE.CORNER
views_latency = VIEWS_MODE=$(basename $(6)) VIEWS_MODE_SDC=constraints/$(basename $(6))$(3).sdc VIEWS_CORNER=$(subst .,,$(suffix $(6))) \
	VIEWS_WORK=$(VIEWS_DIR)/views/work/$(1) VIEWS_DATABASE=$(2).odb LEVEL_SETTINGS=$(firstword $(4)) \
	POST_LAYOUT_SETTINGS=flow/post_layout.tcl POST_LAYOUT_LIBRARY=$(5) \
	$(PNR) $(PNR_OPTIONS) flow/views_latency.tcl 2>&1 | tee $(VIEWS_DIR)/views/work/$(1)/latency.$(5).$(6).log

# Name the mode of a view's MODE.CORNER or TAG.MODE.CORNER
views_mode = $(basename $(patsubst $(VIEWS_PLATFORM_TAG)%,%,$(1)))

$(eval $(call views_revision,base,$(BUILD)/detail_route/$(DESIGN),$(BUILD)/gds/$(DESIGN).gds,,$(DESIGN),$(GDS_LEFS)))
$(eval $(call views_revision,eco,$(ECO_DIR)/$(DESIGN),$(ECO_DIR)/$(DESIGN).gds,,$(DESIGN),$(GDS_LEFS)))
$(eval $(call views_revision,meco,$(MECO_DIR)/$(DESIGN),$(MECO_DIR)/$(DESIGN).gds,,$(DESIGN),$(GDS_LEFS)))
$(eval $(call views_revision,$(LEVEL_125),$(LEVEL_125_DIR)/route_eco/$(DESIGN),$(LEVEL_125_DIR)/gds/$(DESIGN).gds,_125,$(DESIGN),$(GDS_LEFS),$(LEVEL_125_SETTINGS)))

# Two-lane derivative, named after its own top and read with its own macros
# and level settings
LEVEL_2LANE_VIEWS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(LEVEL_2LANE_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
$(eval $(call views_revision,$(LEVEL_2LANE),$(LEVEL_2LANE_DIR)/route_eco/$(LEVEL_2LANE),$(LEVEL_2LANE_DIR)/gds/$(LEVEL_2LANE).gds,,$(LEVEL_2LANE),$(LEVEL_2LANE_VIEWS_LEFS),$(LEVEL_2LANE_SETTINGS) flow/timing_match.tcl))

# Copy the derivative's committed views into views/, after a change of its layout
LEVEL_2LANE_COMMITTED_VIEWS = $(call views_committed,$(LEVEL_2LANE))

.PHONY: update-views-2lane
update-views-2lane: views-$(LEVEL_2LANE)
	mkdir -p views/$(LEVEL_2LANE)
	for file in $(LEVEL_2LANE_COMMITTED_VIEWS); do cp $(VIEWS_DIR)/views/$(LEVEL_2LANE)/$$file views/$(LEVEL_2LANE)/; done

# Low-power level, read with its own settings and timing basis
$(eval $(call views_revision,$(LEVEL_LP),$(LEVEL_LP_DIR)/route_eco/$(DESIGN),$(LEVEL_LP_DIR)/gds/$(DESIGN).gds,,$(DESIGN),$(GDS_LEFS),$(LEVEL_LP_SETTINGS) $(LEVEL_LP_FILES)))
$(eval $(call released_level,$(LEVEL_LP),the low-power level))

# Copy the level's committed views into views/, after a change of its layout
.PHONY: update-views-lp
update-views-lp: views-$(LEVEL_LP)
	mkdir -p views/$(LEVEL_LP)
	for file in $(call views_committed,$(DESIGN)); do cp $(VIEWS_DIR)/views/$(LEVEL_LP)/$$file views/$(LEVEL_LP)/; done

# One-macro derivative, named after its own top and read with its own macros,
# settings and timing basis
LEVEL_1K_VIEWS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(LEVEL_1K_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
$(eval $(call views_revision,$(LEVEL_1K),$(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K),$(LEVEL_1K_DIR)/gds/$(LEVEL_1K).gds,,$(LEVEL_1K),$(LEVEL_1K_VIEWS_LEFS),$(LEVEL_1K_SETTINGS) $(LEVEL_1K_FILES)))
$(eval $(call released_level,$(LEVEL_1K),the one-macro derivative))

# Copy the level's committed views into views/, after a change of its layout
.PHONY: update-views-1k
update-views-1k: views-$(LEVEL_1K)
	mkdir -p views/$(LEVEL_1K)
	for file in $(call views_committed,$(LEVEL_1K)); do cp $(VIEWS_DIR)/views/$(LEVEL_1K)/$$file views/$(LEVEL_1K)/; done
