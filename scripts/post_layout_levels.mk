# Levels of the post-layout targets

# Each level's saved final database, top, level settings, mode constraints
# and sign-off folder. The post-layout sessions read the wires that the view
# build extracts as sign-off does, from the views' work folder.
POST_LAYOUT_LEVELS := base eco meco $(LEVEL_125) $(LEVEL_2LANE)
POST_LAYOUT_SETTINGS := flow/post_layout.tcl
POST_LAYOUT_CORNERS := slow typ fast
POST_LAYOUT_MODES := func scan_shift

# Take in the low-power level once its layout and sign-off run exist (POST_LAYOUT_LP=1)
POST_LAYOUT_LP ?=
POST_LAYOUT_LEVELS += $(if $(POST_LAYOUT_LP),$(LEVEL_LP))

# Take in the one-macro derivative likewise (POST_LAYOUT_1K=1)
POST_LAYOUT_1K ?=
POST_LAYOUT_LEVELS += $(if $(POST_LAYOUT_1K),$(LEVEL_1K))

post_layout_database_base := $(BUILD)/detail_route/$(DESIGN).odb
post_layout_database_eco := $(ECO_DIR)/$(DESIGN).odb
post_layout_database_meco := $(MECO_DIR)/$(DESIGN).odb
post_layout_database_$(LEVEL_125) := $(LEVEL_125_DIR)/route_eco/$(DESIGN).odb
post_layout_database_$(LEVEL_2LANE) := $(LEVEL_2LANE_DIR)/route_eco/$(LEVEL_2LANE).odb
post_layout_database_$(LEVEL_LP) := $(LEVEL_LP_DIR)/route_eco/$(DESIGN).odb
post_layout_database_$(LEVEL_1K) := $(LEVEL_1K_DIR)/route_eco/$(LEVEL_1K).odb

post_layout_design = $(if $(filter $(LEVEL_2LANE) $(LEVEL_1K),$(1)),$(1),$(DESIGN))
post_layout_level_settings = $(if $(filter $(LEVEL_125),$(1)),$(LEVEL_125_SETTINGS),$(if $(filter $(LEVEL_2LANE),$(1)),$(LEVEL_2LANE_SETTINGS),$(if $(filter $(LEVEL_LP),$(1)),$(LEVEL_LP_SETTINGS),$(if $(filter $(LEVEL_1K),$(1)),$(LEVEL_1K_SETTINGS)))))
post_layout_sdc = constraints/$(2)$(if $(filter $(LEVEL_125),$(1)),_125).sdc
post_layout_spef = $(VIEWS_DIR)/views/work/$(1)/$(call post_layout_design,$(1)).$(2).spef

# Name each level's sign-off folder as sign-off names the level
post_layout_signoff_base := $(BUILD)/signoff/hermippe-base
post_layout_signoff_eco := $(BUILD)/signoff/hermippe-eco
post_layout_signoff_meco := $(BUILD)/signoff/hermippe-meco
post_layout_signoff_$(LEVEL_125) := $(BUILD)/signoff/hermippe-125
post_layout_signoff_$(LEVEL_2LANE) := $(BUILD)/signoff/hermippe-2lane
post_layout_signoff_$(LEVEL_LP) := $(BUILD)/signoff/hermippe-lp
post_layout_signoff_$(LEVEL_1K) := $(BUILD)/signoff/hermippe-1k

# Sign-off's names of the corners
post_layout_signoff_corner_slow := slow_1p08V_125C
post_layout_signoff_corner_typ := typ_1p20V_25C
post_layout_signoff_corner_fast := fast_1p32V_m40C

# Environment of a session on one level: $(1) level, $(2) library basis (signoff or platform)
post_layout_environment = BUILD=$(BUILD) LEVEL_SETTINGS=$(call post_layout_level_settings,$(1)) \
	POST_LAYOUT_SETTINGS=$(POST_LAYOUT_SETTINGS) POST_LAYOUT_LIBRARY=$(2) \
	SDC=$(call post_layout_sdc,$(1),func)
