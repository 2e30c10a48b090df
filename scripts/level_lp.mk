# Low-power level

# The level builds release 1.2's RTL with the sleep patch applied after its
# two patches, from synthesis up, in a build folder of its own. Any stage of
# the base flow runs on it as level-lp-STAGE.
LEVEL_LP := hermippe_lp
LEVEL_LP_DIR := $(BUILD)/$(LEVEL_LP)
LEVEL_LP_DESIGN := designs/hermippe-lp.json
LEVEL_LP_RTL := $(LEVEL_LP_DIR)/rtl/sleep_control.sv
LEVEL_LP_RTL_FILES = $(patsubst build/$(LEVEL_LP)/%,$(LEVEL_LP_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_LP_DESIGN)"))["files"]))'))

.PHONY: lp-rtl function-lp

# Patch a copy of the RTL with the guard, the guard-off change and the sleep scheme
lp-rtl: $(LEVEL_LP_RTL)

$(LEVEL_LP_RTL): eco/outlier_guard.patch eco/guard_off.patch eco/sleep.patch $(wildcard rtl/*)
	rm -rf $(LEVEL_LP_DIR)/rtl
	@mkdir -p $(LEVEL_LP_DIR)
	cp -r rtl $(LEVEL_LP_DIR)/rtl
	patch -p1 -d $(LEVEL_LP_DIR) < eco/outlier_guard.patch
	patch -p1 -d $(LEVEL_LP_DIR) < eco/guard_off.patch
	patch -p1 -d $(LEVEL_LP_DIR) < eco/sleep.patch

# Bench of the low-power level on its patched RTL
function-lp: lp-rtl
	signoff run signoff/$(LEVEL_LP).toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/function_lp
