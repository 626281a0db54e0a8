# Loksa-BF flow checks of every landing

EARLY_DIR := $(FLOW_BUILD)/early
PLACED_GRID_DIR := $(FLOW_BUILD)/placed_grid
SIGNOFF_CPUS ?= 0-7
SIGNOFF_RUN ?= taskset -c $(SIGNOFF_CPUS) signoff
CHECK_CPUS ?= $(PNR_CPUS)
OPENROAD_RUN ?= taskset -c $(CHECK_CPUS) openroad -exit -no_init

.PHONY: ci-flow ci-flow-start

ci-flow: ci-flow-start $(EQUIVALENCE_DIR)/passed $(EARLY_DIR)/passed $(PLACED_GRID_DIR)/passed $(FLOW_BUILD)/check_floorplan.passed
	@echo "ci-flow: passed in $$(( $$(date +%s) - $$(cat $(FLOW_BUILD)/ci_flow.start) )) s"

ci-flow-start:
	@mkdir -p $(FLOW_BUILD)
	@date +%s > $(FLOW_BUILD)/ci_flow.start
	@echo "ci-flow: started at $$(date +%T): synthesis, layout to detailed placement, equivalence, early sign-off, floorplan check"

# Equivalence of the placed netlist with the RTL in the functional mode
$(EQUIVALENCE_DIR).sha: $(FLOW_BUILD)/5_detail_place.v $(RTL_FILES) design.json $(EQUIVALENCE_INPUTS) stamp-always
	$(call stamp,$^,$(EQUIVALENCE_COMMAND))

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR).sha
	@echo "equivalence: placed netlist against the RTL at $$(date +%T)"
	@$(call equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(RTL_FILES),$(FLOW_BUILD)/5_detail_place.v,$(EQUIVALENCE_DIR))
	@touch $@

# Early sign-off of the placed layout
# Its best verdict is PARTIAL, and anything else fails.
$(EARLY_DIR).sha: $(FLOW_BUILD)/5_detail_place.def signoff/loksa_bf.toml signoff/loksa_bf.limits.toml design.json \
		$(FLOW_SDC) $(RTL_FILES) stamp-always
	$(call stamp,$^,$(SIGNOFF_RUN))

$(EARLY_DIR)/passed: $(EARLY_DIR).sha
	@echo "early sign-off: $(FLOW_BUILD)/5_detail_place.def at $$(date +%T)"
	@start=$$(date +%s); $(SIGNOFF_RUN) run signoff/loksa_bf.toml --early $(FLOW_BUILD)/5_detail_place.def \
		--out $(EARLY_DIR) > $(FLOW_BUILD)/early.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(FLOW_BUILD)/early.log; \
	echo "early sign-off: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/early.log; exit 1; fi; \
	grep -q '^SIGNOFF PARTIAL' $(FLOW_BUILD)/early.log || { echo "early sign-off: the verdict is not PARTIAL"; exit 1; }
	@touch $@

# Grid and macro supplies of the placed layout
$(PLACED_GRID_DIR).sha: $(FLOW_BUILD)/5_detail_place.def $(FLOW_MACRO_LEF) signoff/loksa_bf.toml signoff/loksa_bf.limits.toml $(wildcard signoff/pending) stamp-always
	$(call stamp,$^,$(SIGNOFF_RUN))

$(PLACED_GRID_DIR)/passed: $(PLACED_GRID_DIR).sha
	@echo "grid sign-off: $(FLOW_BUILD)/5_detail_place.def at $$(date +%T)"
	@$(SIGNOFF_RUN) run signoff/loksa_bf.toml -D layout_def=$(FLOW_BUILD)/5_detail_place.def --only grid,macros \
		--out $(PLACED_GRID_DIR) > $(FLOW_BUILD)/placed_grid.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(FLOW_BUILD)/placed_grid.log; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/placed_grid.log; exit 1; fi; \
	grep -q '^SIGNOFF PARTIAL' $(FLOW_BUILD)/placed_grid.log || { echo "grid sign-off: the verdict is not PARTIAL"; exit 1; }
	@touch $@

# Floorplan and scan targets on the starting floorplan and the placed layout
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/4_3_scan_stitch.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

$(FLOW_BUILD)/spare_clusters.txt: $(FLOW_BUILD)/4_2_spares.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

$(FLOW_BUILD)/check_floorplan.sha: $(FLOW_BUILD)/3_pdn.def $(FLOW_BUILD)/5_detail_place.def $(FLOW_BUILD)/scan_chains.txt \
		$(FLOW_BUILD)/spare_clusters.txt scripts/check_floorplan.tcl flow/settings.tcl stamp-always
	$(call stamp,$^,$(OPENROAD_RUN))

$(FLOW_BUILD)/check_floorplan.passed: $(FLOW_BUILD)/check_floorplan.sha
	@echo "floorplan check: $(FLOW_BUILD)/3_pdn.def and $(FLOW_BUILD)/5_detail_place.def at $$(date +%T)"
	@FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^check_floorplan: [0-9]+ passed' $(FLOW_BUILD)/check_floorplan.log; \
	if [ $$status -ne 0 ]; then echo "floorplan check: exit $$status"; exit 1; fi
	@touch $@
