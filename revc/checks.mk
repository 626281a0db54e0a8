# Loksa-BF rev C: latency, reset, clock, floorplan, density and power checks

REVC_CHECKS_DIR := $(REVC_BUILD)/checks

.PHONY: revc-check-latency revc-check-latency-netlist revc-check-first-latency revc-check-x revc-check-clocks \
	revc-check-floorplan revc-check-density revc-power-groups

# Latency of rev C's RTL
revc-check-latency: CHECKS_DIR = $(REVC_CHECKS_DIR)
revc-check-latency: LATENCY_DESIGN = $(REVC_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_GATE_MODEL)
revc-check-latency: $(REVC_RTL_FILES) $(LATENCY_BENCH)
	@echo "revc-check-latency: workload on rev C's RTL at $(CHECK_PERIOD_NS) ns at $$(date +%T)"
	@( $(call latency_run,latency,$(LATENCY_OPTIONS)) ) || { echo "revc-check-latency: FAIL"; exit 1; }
	@echo "revc-check-latency: PASS"

# Latency of rev C's final netlist, under the same top as the grade's netlist
revc-check-latency-netlist: CHECKS_DIR = $(REVC_CHECKS_DIR)
revc-check-latency-netlist: export REVC_LATENCY_TOP_TEXT = $(G100_LATENCY_TOP)
revc-check-latency-netlist: $(LATENCY_BENCH) $(CHECK_SRAM_MODEL) $(REVC_FLOW_BUILD)/final.v
	@echo "revc-check-latency-netlist: workload on $(REVC_FLOW_BUILD)/final.v at $(CHECK_PERIOD_NS) ns at $$(date +%T)"
	@mkdir -p $(REVC_CHECKS_DIR)/latency_netlist
	@sed 's/^module loksa_bf (/module loksa_bf_netlist (/' $(REVC_FLOW_BUILD)/final.v > $(REVC_CHECKS_DIR)/latency_netlist/netlist.v
	@test $$(grep -c '^module loksa_bf_netlist (' $(REVC_CHECKS_DIR)/latency_netlist/netlist.v) -eq 1 \
		|| { echo "revc-check-latency-netlist: no module loksa_bf in $(REVC_FLOW_BUILD)/final.v"; echo "revc-check-latency-netlist: FAIL"; exit 1; }
	@printf '%s\n' "$$REVC_LATENCY_TOP_TEXT" > $(REVC_CHECKS_DIR)/latency_netlist/top.v
	@( $(call check_sim_run,latency_netlist,latency_tb,$(REVC_CHECKS_DIR)/latency_netlist/netlist.v $(REVC_CHECKS_DIR)/latency_netlist/top.v \
		$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) $(LATENCY_BENCH),$(CHECK_CELL_DEFINES),$(LATENCY_OPTIONS),LATENCY PASS,latency:) ) \
		|| { echo "revc-check-latency-netlist: FAIL"; exit 1; }
	@echo "revc-check-latency-netlist: PASS"

# First-output latency of every window against rev A1's, workload run, same seed
REVC_REVA1_SIM_DIR := $(REVC_BUILD)/sim_reva1
$(REVC_REVA1_SIM_DIR)/workload.log: $(ECO_DIR)/reva1/src/design.json
	@mkdir -p $(@D)
	@echo "revc-check-first-latency: workload on rev A1's RTL at $$(date +%T)"
	@$(call sim_list_run,workload,,$@,$(ECO_DIR)/reva1/src/tb/files.f,11.764); \
	grep -q "^BENCH PASS$$" $@ || { echo "revc-check-first-latency: rev A1's workload run failed, log in $@"; exit 1; }

revc-check-first-latency: scripts/first_latency.py $(REVC_REVA1_SIM_DIR)/workload.log $(REVC_SIM_DIR)/workload.passed
	@python3 scripts/first_latency.py $(REVC_REVA1_SIM_DIR)/workload.log $(REVC_SIM_DIR)/workload.log \
		--reference-name "rev A1" --candidate-name "rev C"

# Four-state check of the control outputs after reset, on rev C's final netlist
revc-check-x: CHECKS_DIR = $(REVC_CHECKS_DIR)
revc-check-x: XCHECK_NETLIST = $(REVC_FLOW_BUILD)/final.v
revc-check-x: $(XCHECK_BENCH) $(REVC_FLOW_BUILD)/final.v
	@echo "check-x: control outputs after reset on $(XCHECK_NETLIST) at $$(date +%T)"
	@$(call xcheck_run,xcheck,$(XCHECK_OPTIONS))

# Clock trees, floorplan and scan targets, and metal density of rev C's final layout
revc-check-clocks:
	@$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(REVC_FLOW_BUILD)/final.def CLOCK_SDC=$(REVC_SDC) \
		CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/revc_full/parasitics

revc-check-floorplan: $(REVC_SCRIPTS)
	@env CHECK_DEF=$(REVC_FLOW_BUILD)/final.def CHECK_SETTINGS=$(REVC_FLOW)/settings.tcl CHECK_CHAINS=$(REVC_FLOW_BUILD)/scan_chains.txt \
		FLOW_BUILD=$(REVC_FLOW_BUILD) openroad -exit -no_init scripts/check_floorplan.tcl

revc-check-density:
	@$(MAKE) --no-print-directory check-density DENSITY_GDS=$(REVC_FLOW_BUILD)/final.gds DENSITY_NAME=revc

# Power by group and macro port duty of rev A1 and rev C, from their sign-off runs
revc-power-groups: scripts/power_groups.py
	@mkdir -p $(REVC_CHECKS_DIR)
	@python3 scripts/power_groups.py --run "rev A1=$(SIGNOFF_OUT)/reva1_full" --run "rev C=$(SIGNOFF_OUT)/revc_full" \
		--out $(REVC_CHECKS_DIR)/power_groups.rst
