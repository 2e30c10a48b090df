# Global-route basis

# The global route and the routed layout are named by the timing basis's
# variables (BASIS_GLOBAL, BASIS_ROUTED, BASIS_SETTINGS, BASIS_SIGNOFF and
# BASIS_DIR), and the routed wires are its extraction. Set
# ROUTE_BASIS_FORECAST to a settings file to try its forecast on a level
# whose settings have none.
ROUTE_BASIS_DIR ?= $(BASIS_DIR)/route_basis
ROUTE_BASIS_FORECAST ?=
ROUTE_BASIS_FILES := scripts/route_basis.tcl scripts/route_basis_wires.tcl $(BASIS_FILES) $(WIRE_VALUES) $(ROUTE_BASIS_FORECAST)
ROUTE_BASIS_WIRES = $(BASIS_DIR)/routed/$(DESIGN).slow.spef

.PHONY: route-basis route-basis-selftest

$(ROUTE_BASIS_DIR)/global_route/inputs.sha256: FORCE
	@test -f $(BASIS_GLOBAL) || { echo "FAIL: no $(BASIS_GLOBAL)"; exit 1; }
	$(call checksum,$(BASIS_GLOBAL) $(BASIS_SETTINGS) $(ROUTE_BASIS_FILES))

$(ROUTE_BASIS_DIR)/routed/inputs.sha256: FORCE
	@test -f $(BASIS_ROUTED) || { echo "FAIL: no $(BASIS_ROUTED)"; exit 1; }
	$(call checksum,$(BASIS_ROUTED) $(BASIS_SETTINGS) $(ROUTE_BASIS_FILES))

# Time the loops of one layout at the slow corner: $(1) database, $(2) folder, $(3) wires (global or a SPEF)
route_basis_session = rm -f $(2)/loops.txt; BUILD=$(ROUTE_BASIS_DIR) LEVEL_SETTINGS=$(BASIS_SETTINGS) SDC=$(BASIS_SDC) \
	ROUTE_DATABASE=$(1) ROUTE_OUTPUT=$(2) ROUTE_WIRES=$(3) ROUTE_FORECAST=$(ROUTE_BASIS_FORECAST) \
	ROUTE_REFERENCES=$(call basis_references,slow) $(PNR) $(PNR_OPTIONS) scripts/route_basis.tcl > $(2)/session.raw 2>&1; \
	status=$$?; $(call post_layout_log,$(2)/session.raw,$(2)/session.log); \
	test $$status -eq 0 -a -f $(2)/loops.txt || { tail -5 $(2)/session.log; echo "FAIL: the loop session on $(1) stopped"; exit 1; }; \
	grep -E "^(Forecast|Wrote)" $(2)/session.log | sed 's/^/  /'

$(ROUTE_BASIS_DIR)/global_route/loops.txt: $(ROUTE_BASIS_DIR)/global_route/inputs.sha256 $(BASIS_DIR)/references.sha256
	@echo "Timing the loops of $(BASIS_GLOBAL) on its global routes"
	@$(call route_basis_session,$(BASIS_GLOBAL),$(@D),global)

$(ROUTE_BASIS_DIR)/routed/loops.txt: $(ROUTE_BASIS_DIR)/routed/inputs.sha256 $(BASIS_DIR)/routed/wires.txt \
		$(BASIS_DIR)/references.sha256
	@echo "Timing the loops of $(BASIS_ROUTED) on its extraction"
	@$(call route_basis_session,$(BASIS_ROUTED),$(@D),$(ROUTE_BASIS_WIRES))

# Time every path group of the global route on the wires of its loop session
$(ROUTE_BASIS_DIR)/global_route/slow/groups.txt: $(ROUTE_BASIS_DIR)/global_route/loops.txt
	@echo "Timing the path groups of $(BASIS_GLOBAL) at the slow corner"
	@$(call basis_session,$(BASIS_GLOBAL),$@,slow,GROUP_SPEF=$(ROUTE_BASIS_DIR)/global_route/$(DESIGN).slow.spef)

# Compare the global route with the routed layout: $(1) global-route folder, $(2) list of its group reports
route_basis_compare = python3 scripts/route_basis.py $(1) $(ROUTE_BASIS_DIR)/routed --global-groups $(2) \
	--routed-groups $(BASIS_DIR)/routed/slow/groups.txt --routed-wires $(ROUTE_BASIS_WIRES) --design $(DESIGN)

# Print the worst slack of every path group on both layouts, each lane's
# loop split into its clock arrivals and data path with the nets whose
# capacitance moved, and the forecast's factors that the routed layout gives
route-basis: $(ROUTE_BASIS_DIR)/global_route/slow/groups.txt $(ROUTE_BASIS_DIR)/routed/loops.txt \
		$(BASIS_DIR)/routed/slow/groups.txt scripts/route_basis.py
	@$(call route_basis_compare,$(ROUTE_BASIS_DIR)/global_route,$(ROUTE_BASIS_DIR)/global_route/slow/groups.txt) \
		> $(ROUTE_BASIS_DIR)/comparison.txt; status=$$?; cat $(ROUTE_BASIS_DIR)/comparison.txt; exit $$status

# Show that the comparison stops on a missing database, a loop report
# without lane 2's loop and a group report without lane 2's loop
ROUTE_BASIS_TEST_DIR = $(ROUTE_BASIS_DIR)/selftest

# Copy the global route's session with its wires linked: $(1) folder
route_basis_test_copy = rm -rf $(1); mkdir -p $(1)/slow; \
	ln -s $(abspath $(ROUTE_BASIS_DIR)/global_route)/$(DESIGN).slow.spef $(abspath $(ROUTE_BASIS_DIR)/global_route)/$(DESIGN).estimate.spef $(1)/; \
	cp $(ROUTE_BASIS_DIR)/global_route/loops.txt $(1)/; cp $(ROUTE_BASIS_DIR)/global_route/slow/groups.* $(1)/slow/

route-basis-selftest: route-basis
	@mkdir -p $(ROUTE_BASIS_TEST_DIR)
	@echo "Comparing with a global-route database that does not exist"
	$(call two_lane_rejects,$(ROUTE_BASIS_TEST_DIR)/missing.log,\
		$(MAKE) --no-print-directory route-basis BASIS_GLOBAL=$(ROUTE_BASIS_TEST_DIR)/none.odb ROUTE_BASIS_DIR=$(ROUTE_BASIS_TEST_DIR)/missing,\
		^FAIL: no $(ROUTE_BASIS_TEST_DIR)/none.odb,a missing database)

	@echo "Comparing a loop report without lane 2's loop"
	@$(call route_basis_test_copy,$(ROUTE_BASIS_TEST_DIR)/no_loop)
	awk -F '\t' '!($$1 == "loop" && $$2 == 2)' $(ROUTE_BASIS_DIR)/global_route/loops.txt > $(ROUTE_BASIS_TEST_DIR)/no_loop/loops.txt
	$(call two_lane_rejects,$(ROUTE_BASIS_TEST_DIR)/no_loop.log,\
		$(call route_basis_compare,$(ROUTE_BASIS_TEST_DIR)/no_loop,$(ROUTE_BASIS_TEST_DIR)/no_loop/slow/groups.txt),\
		^FAIL: .*loops.txt has no loop of lane 2,a loop report without lane 2)

	@echo "Comparing a slow setup report without its lane 2 template loop line"
	@$(call route_basis_test_copy,$(ROUTE_BASIS_TEST_DIR)/no_group)
	grep -v "^lane 2 template loop " $(ROUTE_BASIS_DIR)/global_route/slow/groups.slow.setup.rpt \
		> $(ROUTE_BASIS_TEST_DIR)/no_group/slow/groups.slow.setup.rpt
	$(call two_lane_rejects,$(ROUTE_BASIS_TEST_DIR)/no_group.log,\
		$(call route_basis_compare,$(ROUTE_BASIS_TEST_DIR)/no_group,$(ROUTE_BASIS_TEST_DIR)/no_group/slow/groups.txt),\
		^FAIL: the global route has no setup endpoint of group lane 2 template loop,a group report without lane 2's loop)
	@echo "PASS: the comparison stops on a missing database, a missing loop and a missing group"

# Take the one-macro derivative's global route apart in the same way, on
# its own forecast
.PHONY: 1k-route-basis
1k-route-basis:
	$(MAKE) --no-print-directory route-basis $(LEVEL_1K_BASIS_VARIABLES)
