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

VIEWS_TEXT := $(DESIGN).v $(DESIGN).pg.v $(foreach corner,$(VIEWS_CORNERS),$(DESIGN).$(corner).lib $(DESIGN).$(corner).spef)
VIEWS_LARGE := $(sort $(DESIGN).gds $(DESIGN).def $(DESIGN).odb $(DESIGN).v $(DESIGN).pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(DESIGN).$(corner).spef))
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(DESIGN).$(mode).$(corner).sdc))
VIEWS_FILES := $(VIEWS_LARGE) $(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(DESIGN).$(corner).lib) $(VIEWS_SDC)

# Give each reset the clock of its synchronizer in the integration constraints
VIEWS_RESET_CLOCKS := rst_n=clk link_rst_n=link_clk

VIEWS_TOOL_NAMES := $(notdir $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) \
	$(firstword $(OPENROAD))) klayout opensta

.PHONY: views-base views-eco views-meco views-$(LEVEL_125)

# Write the views of one revision: $(1) names it, $(2) is its routed
# database and DEF without their extension, $(3) its merged GDS, and $(4)
# ends the names of its own mode constraints, if it has them
define views_revision
views-$(1): $(VIEWS_DIR)/views/$(1)/views.sha256

# Keep the sessions' files, which pattern rules would otherwise delete
.SECONDARY: $(addprefix $(VIEWS_DIR)/views/work/$(1)/,$(VIEWS_TEXT) $(DESIGN).pins.lef \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),latency.$(mode).$(corner).tcl)) \
	$(foreach corner,$(VIEWS_CORNERS),$(DESIGN).$(corner).lib))

# Restart on a change of the routed revision's content
$(VIEWS_DIR)/views/work/$(1)/inputs.sha256: FORCE
	@test -f $(2).odb -a -f $(2).def -a -f $(3) || { echo "No routed $(1) revision at $(2).odb, .def and $(3)"; exit 1; }
	$$(call checksum,$(2).odb $(2).def $(3))

# Strip the driving cells from the constraints of the timing models
$(VIEWS_DIR)/views/work/$(1)/sdc/func$(4).sdc: $(CONSTRAINTS) $(if $(4),$(wildcard constraints/*$(4).sdc))
	@mkdir -p $$(@D)
	for file in $$(sort constraints/func$(4).sdc constraints/func.sdc constraints/common.tcl constraints/clocks.tcl); do \
		grep -v '^set_driving_cell' $$$$file > $$(@D)/$$$$(basename $$$$file); done

# Extract and write the timing model at each corner, and the netlists and pins at the slow one
$(VIEWS_DIR)/views/work/$(1)/$(DESIGN).%.lib: $(VIEWS_DIR)/views/work/$(1)/inputs.sha256 \
		$(VIEWS_DIR)/views/work/$(1)/sdc/func$(4).sdc flow/views.tcl flow/settings.tcl
	VIEWS_CORNER=$$* VIEWS_WORK=$$(@D) VIEWS_DATABASE=$(2).odb VIEWS_SDC=func$(4).sdc \
		$$(PNR) $$(PNR_OPTIONS) flow/views.tcl 2>&1 | tee $$(@D)/$$*.log

$(VIEWS_DIR)/views/work/$(1)/$(DESIGN).%.spef: $(VIEWS_DIR)/views/work/$(1)/$(DESIGN).%.lib
	@test -f $$@

$(addprefix $(VIEWS_DIR)/views/work/$(1)/$(DESIGN),.v .pg.v .pins.lef): $(VIEWS_DIR)/views/work/$(1)/$(DESIGN).slow.lib
	@test -f $$@

# Find the reference pins' arrivals of each mode at each corner
$(VIEWS_DIR)/views/work/$(1)/latency.%.tcl: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/views/work/$(1)/$(DESIGN).$(corner).lib) \
		$(CONSTRAINTS) $(if $(4),$(wildcard constraints/*$(4).sdc)) flow/views_latency.tcl flow/settings.tcl
	VIEWS_MODE=$$(basename $$*) VIEWS_MODE_SDC=constraints/$$(basename $$*)$(4).sdc VIEWS_CORNER=$$(subst .,,$$(suffix $$*)) VIEWS_WORK=$$(@D) VIEWS_DATABASE=$(2).odb \
		$$(PNR) $$(PNR_OPTIONS) flow/views_latency.tcl 2>&1 | tee $$(@D)/latency.$$*.log

# Clean the text views of their tool headers
$(addprefix $(VIEWS_DIR)/views/$(1)/,$(VIEWS_TEXT)): $(VIEWS_DIR)/views/$(1)/%: $(VIEWS_DIR)/views/work/$(1)/% scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py text --revision $(1) $$< $$@

$(VIEWS_DIR)/views/$(1)/$(DESIGN).def: $(VIEWS_DIR)/views/work/$(1)/inputs.sha256 scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py text --revision $(1) $(2).def $$@

# Keep the block's own layout from the merged GDS
$(VIEWS_DIR)/views/$(1)/$(DESIGN).gds: $(VIEWS_DIR)/views/work/$(1)/inputs.sha256 scripts/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/clean_view.py gds --top $(DESIGN) $(3) $$@

# Read the DEF into a database of OpenROAD's own
$(VIEWS_DIR)/views/$(1)/$(DESIGN).odb: $(VIEWS_DIR)/views/$(1)/$(DESIGN).def flow/views_odb.tcl
	VIEWS_LEFS="$(GDS_LEFS)" VIEWS_DEF=$$< VIEWS_ODB=$$@ $$(OPENROAD) -no_init -exit -threads $$(THREADS) \
		flow/views_odb.tcl 2>&1 | tee $(VIEWS_DIR)/views/work/$(1)/odb.log

# Write the abstract on the outline
$(VIEWS_DIR)/views/$(1)/$(DESIGN).lef: $(VIEWS_DIR)/views/work/$(1)/$(DESIGN).pins.lef \
		$(VIEWS_DIR)/views/$(1)/$(DESIGN).def scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --def $(VIEWS_DIR)/views/$(1)/$(DESIGN).def --pins $$< \
		--tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --obstruct "$(VIEWS_OBSTRUCT)" --revision $(1) $$@

# Write the integration constraints of each mode and corner, with the budgets
# counted from the clock ports at that corner's clock arrivals
$(VIEWS_DIR)/views/$(1)/$(DESIGN).%.sdc: $(VIEWS_DIR)/views/work/$(1)/latency.%.tcl $(CONSTRAINTS) \
		$(if $(4),$(wildcard constraints/*$(4).sdc)) scripts/integration_sdc.tcl
	@mkdir -p $$(@D)
	tclsh scripts/integration_sdc.tcl constraints/$$(basename $$*)$(4).sdc $$@ $(1) \
		$$(subst .,,$$(suffix $$*)) $$< $$(subst .,,$$(suffix $$*)) $$< $(VIEWS_RESET_CLOCKS)

# Check every view for tool names and paths, and pin the large ones by their checksums
$(VIEWS_DIR)/views/$(1)/views.sha256: $(addprefix $(VIEWS_DIR)/views/$(1)/,$(VIEWS_FILES)) scripts/clean_view.py
	python3 scripts/clean_view.py scan --forbid "$(VIEWS_TOOL_NAMES)" $(addprefix $(VIEWS_DIR)/views/$(1)/,$(VIEWS_FILES))
	cd $$(@D) && sha256sum $(VIEWS_LARGE) > views.sha256
	@echo "Wrote $$@"
	@cd $$(@D) && ls -l $(VIEWS_FILES) views.sha256
endef

$(eval $(call views_revision,base,$(BUILD)/detail_route/$(DESIGN),$(BUILD)/gds/$(DESIGN).gds))
$(eval $(call views_revision,eco,$(ECO_DIR)/$(DESIGN),$(ECO_DIR)/$(DESIGN).gds))
$(eval $(call views_revision,meco,$(MECO_DIR)/$(DESIGN),$(MECO_DIR)/$(DESIGN).gds))
$(eval $(call views_revision,$(LEVEL_125),$(LEVEL_125_DIR)/route_eco/$(DESIGN),$(LEVEL_125_DIR)/gds/$(DESIGN).gds,_125))
