# Loksa-BF-100, the 100 MHz grade: synthesis and layout in a build folder of its own
#
# Rev A's RTL, constraint and flow files are shared only where the grade leaves them unchanged.
# The grade's design description names its own modules (grade100/rtl) in place of rev A's, its
# constraints are constraints/loksa_bf_100.sdc, and its layout scripts are rev A's flow scripts
# with the grade's settings (grade100/flow/settings.tcl) appended to rev A's, and with any stage
# script of grade100/flow in place of rev A's. The scripts are put together in the build folder.

G100_DESIGN := grade100/design.json
G100_BUILD ?= build/g100
G100_SYNTH_DIR := $(G100_BUILD)/synth
G100_FLOW_BUILD := $(G100_BUILD)/flow
G100_NETLIST := $(G100_SYNTH_DIR)/$(DESIGN_TOP).v
G100_SDC := constraints/loksa_bf_100.sdc
G100_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G100_DESIGN)"))["files"]))')
G100_FLOW := $(G100_BUILD)/src/flow
G100_OWN_SCRIPTS := $(filter-out grade100/flow/settings.tcl,$(wildcard grade100/flow/*.tcl))
G100_SCRIPTS := $(addprefix $(G100_FLOW)/,$(sort $(notdir $(wildcard flow/*.tcl) $(G100_OWN_SCRIPTS))))
G100_COMMON := $(G100_FLOW)/settings.tcl $(G100_FLOW)/stage_checks.tcl $(G100_SDC) tools/tools.mk
G100_MACRO_LIB := $(G100_FLOW_BUILD)/lib/$(notdir $(MACRO_LIB))
G100_SYNTH_SCRIPT := tools/synth_100.tcl
G100_MACRO_LEF := $(G100_FLOW_BUILD)/lef/$(notdir $(MACRO_LEF))

.PHONY: g100-scripts g100-synth g100-floorplan g100-place g100-cts g100-groute g100-route g100-final

# The grade's layout scripts
$(G100_FLOW)/settings.tcl: flow/settings.tcl grade100/flow/settings.tcl
	@mkdir -p $(@D)
	@{ cat flow/settings.tcl; echo; echo "# Loksa-BF-100: the grade's settings, appended by make from grade100/flow/settings.tcl"; \
	cat grade100/flow/settings.tcl; } > $@

$(G100_FLOW)/%.tcl: grade100/flow/%.tcl
	@mkdir -p $(@D)
	@cp $< $@

$(G100_FLOW)/%.tcl: flow/%.tcl
	@mkdir -p $(@D)
	@cp $< $@

g100-scripts: $(G100_SCRIPTS)

# Run-time copies of the SRAM views, as for rev A
$(G100_MACRO_LIB): $(MACRO_LIB)
	@mkdir -p $(dir $@)
	@sed '/max_transition *: *0\.04 *;/d' $< > $@

$(G100_MACRO_LEF): $(MACRO_LEF)
	@mkdir -p $(dir $@)
	@awk '/DIRECTION INPUT/ {print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# Synthesis
g100-synth: $(G100_NETLIST)

$(G100_SYNTH_DIR)/synth.sha: $(G100_RTL_FILES) $(G100_SYNTH_SCRIPT) $(G100_DESIGN) $(G100_COMMON) $(G100_FLOW)/check_netlist.tcl \
		$(G100_MACRO_LIB) stamp-always
	$(call stamp,$^,$(SYNTH) $(SYNTH_THREADS))

$(G100_NETLIST): SYNTH_SCRIPT := $(G100_SYNTH_SCRIPT)
$(G100_NETLIST): $(G100_SYNTH_DIR)/synth.sha
	@echo "synthesis: $(DESIGN_TOP), 100 MHz grade, at $$(date +%T)"
	@$(call synth_run,$(DESIGN_TOP),$@,$(G100_SYNTH_DIR)/reports,$(G100_SDC),$(G100_RTL_FILES))
	@$(call pnr_run,$(G100_FLOW)/check_netlist.tcl,$(G100_FLOW_BUILD),$@,$(G100_SYNTH_DIR)/reports/check_netlist.log)

# Layout stages: $(call g100_stage,STAGE,INPUTS)
define g100_stage
$(G100_FLOW_BUILD)/$(1).sha: $(2) $(G100_FLOW)/$(3).tcl $(G100_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(G100_FLOW_BUILD)/$(1).odb: $(G100_FLOW_BUILD)/$(1).sha
	@echo "layout: 100 MHz grade, $(1) at $$$$(date +%T)"
	@$$(call pnr_run,$(G100_FLOW)/$(3).tcl,$(G100_FLOW_BUILD),$(G100_NETLIST),$(G100_FLOW_BUILD)/$(1).log)
endef

$(eval $(call g100_stage,1_1_floorplan,$(G100_NETLIST) $(G100_MACRO_LIB) $(G100_FLOW)/scan_replace.tcl,floorplan))
$(eval $(call g100_stage,1_2_scan_swap,$(G100_FLOW_BUILD)/1_1_floorplan.odb $(G100_FLOW)/scan_replace.tcl,swap_flops))
$(eval $(call g100_stage,2_taps,$(G100_FLOW_BUILD)/1_2_scan_swap.odb,taps))
$(eval $(call g100_stage,3_pdn,$(G100_FLOW_BUILD)/2_taps.odb,pdn))
$(eval $(call g100_stage,4_1_global_place,$(G100_FLOW_BUILD)/3_pdn.odb,global_place))
$(eval $(call g100_stage,4_2_spares,$(G100_FLOW_BUILD)/4_1_global_place.odb,spares))
$(eval $(call g100_stage,4_3_scan_stitch,$(G100_FLOW_BUILD)/4_2_spares.odb $(G100_FLOW)/scan_stitch.tcl,stitch_chains))
$(eval $(call g100_stage,5_detail_place,$(G100_FLOW_BUILD)/4_3_scan_stitch.odb,detail_place))
$(eval $(call g100_stage,6_cts,$(G100_FLOW_BUILD)/5_detail_place.odb,cts))
$(eval $(call g100_stage,7_global_route,$(G100_FLOW_BUILD)/6_cts.odb $(G100_MACRO_LEF),global_route))
$(eval $(call g100_stage,8_detail_route,$(G100_FLOW_BUILD)/7_global_route.odb,detail_route))
$(eval $(call g100_stage,final,$(G100_FLOW_BUILD)/8_detail_route.odb,finish))

$(G100_FLOW_BUILD)/3_pdn.def: $(G100_FLOW_BUILD)/3_pdn.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(G100_FLOW_BUILD)/5_detail_place.def $(G100_FLOW_BUILD)/5_detail_place.v: $(G100_FLOW_BUILD)/5_detail_place.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(G100_FLOW_BUILD)/final.def $(G100_FLOW_BUILD)/final.v: $(G100_FLOW_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

$(G100_FLOW_BUILD)/final_gds.sha: $(G100_FLOW_BUILD)/final.def $(G100_MACRO_LEF) $(GDS_MERGE) $(CELL_GDS) $(MACRO_GDS) stamp-always
	$(call stamp,$^,$(PYTHON_EXE))

$(G100_FLOW_BUILD)/final.gds: $(G100_FLOW_BUILD)/final_gds.sha
	@echo "gds: $@ at $$(date +%T)"
	@$(PYTHON_EXE) $(GDS_MERGE) --def $(G100_FLOW_BUILD)/final.def --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(G100_MACRO_LEF) \
		--gds $(CELL_GDS) --gds $(MACRO_GDS) --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--out $@ > $(G100_FLOW_BUILD)/final_gds.log 2>&1 || { tail -20 $(G100_FLOW_BUILD)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(G100_FLOW_BUILD)/final_gds.log

g100-floorplan: $(G100_FLOW_BUILD)/3_pdn.def
g100-place: $(G100_FLOW_BUILD)/5_detail_place.def $(G100_FLOW_BUILD)/5_detail_place.v
g100-cts: $(G100_FLOW_BUILD)/6_cts.odb
g100-groute: $(G100_FLOW_BUILD)/7_global_route.odb
g100-route: $(G100_FLOW_BUILD)/8_detail_route.odb
g100-final: $(G100_FLOW_BUILD)/final.def $(G100_FLOW_BUILD)/final.v $(G100_FLOW_BUILD)/final.gds

# Worst setup path of each class at ss of a stage of the grade (G100_STAGE=5_detail_place)
# The grade's report script runs beside the grade's layout scripts, so that it reads their settings.
G100_STAGE ?= 7_global_route
$(G100_BUILD)/src/scripts/placement_report.tcl: grade100/scripts/placement_report.tcl
	@mkdir -p $(@D)
	@cp $< $@

g100-placement-report: $(G100_BUILD)/src/scripts/placement_report.tcl $(G100_SCRIPTS)
	@echo "placement-report: $(G100_FLOW_BUILD)/$(G100_STAGE).odb at $$(date +%T)"
	@export PLACEMENT_STAGE=$(G100_STAGE); \
	$(call pnr_run,$<,$(G100_FLOW_BUILD),$(G100_NETLIST),$(G100_FLOW_BUILD)/placement_report_$(G100_STAGE).log)
	@grep '^placement_report:' $(G100_FLOW_BUILD)/placement_report_$(G100_STAGE).log

# The testbench on the grade's RTL at 10 ns, every run (make g100-sim, or g100-sim-TEST for one)
G100_SIM_DIR := $(G100_BUILD)/sim
G100_FILE_LIST := $(G100_BUILD)/files.f
G100_PERIOD_NS := 10.0

$(G100_FILE_LIST): $(G100_DESIGN) tb/files.f
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(G100_DESIGN)"))["files"]))'; grep -v '^rtl/' tb/files.f; } > $@

G100_SIM_TESTS := workload backpressure ahb resets late_reset faults scale dr1 zone resets_random2

g100-sim: $(addprefix $(G100_SIM_DIR)/,$(addsuffix .passed,$(G100_SIM_TESTS)))
	@echo "g100-sim: $(words $^) runs passed"

.PRECIOUS: $(G100_SIM_DIR)/%.passed

g100-sim-%: $(G100_SIM_DIR)/%.passed
	@true

$(G100_SIM_DIR)/%.passed: $(G100_RTL_FILES) $(G100_FILE_LIST) tb/loksa_bf_model.sv tb/loksa_bf_tb.sv $(wildcard tb/models/*.v)
	@mkdir -p $(G100_SIM_DIR)
	@echo "g100-sim: $* at $$(date +%T)"
	@test=$*; options=""; if [ "$${test#resets_random}" != "$$test" ]; then options="$(call SIM_RANDOM_START,$${test#resets_random})"; test=resets; fi; \
	$(call sim_list_run,$$test,$$options,$(G100_SIM_DIR)/$*.log,$(G100_FILE_LIST),$(G100_PERIOD_NS)); status=$$?; \
	tail -1 $(G100_SIM_DIR)/$*.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(G100_SIM_DIR)/$*.log)" != "BENCH PASS" ]; then echo "g100-sim: $* failed"; exit 1; fi
	@touch $@
include grade100/views.mk
include grade100/checks.mk

# Equivalence of the grade's final netlist with its RTL in the functional mode
G100_EQUIVALENCE_DIR := $(G100_BUILD)/equivalence

g100-equivalence: $(G100_FLOW_BUILD)/final.v $(G100_RTL_FILES) $(EQUIVALENCE_INPUTS)
	@echo "equivalence: the grade's final netlist against its RTL at $$(date +%T)"
	@$(call equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(G100_RTL_FILES),$(G100_FLOW_BUILD)/final.v,$(G100_EQUIVALENCE_DIR))

# Scan shift through the grade's eight chains
g100-scan-shift: $(G100_FLOW_BUILD)/final.v
	@python3 scripts/scan_shift_check.py --netlist $(G100_FLOW_BUILD)/final.v --chains $(G100_FLOW_BUILD)/scan_chains.txt \
		--top $(DESIGN_TOP) --work $(G100_BUILD)/scan_check --model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Four-state check of the control outputs after reset, on the grade's final netlist
g100-check-x: CHECKS_DIR = $(G100_BUILD)/checks
g100-check-x: CHECK_PERIOD_NS = $(G100_PERIOD_NS)
g100-check-x: XCHECK_NETLIST = $(G100_FLOW_BUILD)/final.v
g100-check-x: $(XCHECK_BENCH) $(G100_FLOW_BUILD)/final.v
	@echo "check-x: control outputs after reset on $(XCHECK_NETLIST) at $$(date +%T)"
	@$(call xcheck_run,xcheck,$(XCHECK_OPTIONS))

# Clock trees, floorplan and scan targets, and metal density of the grade's final layout
g100-check-clocks:
	@$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(G100_FLOW_BUILD)/final.def CLOCK_SDC=$(G100_SDC) \
		CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/g100_full/parasitics

$(G100_BUILD)/src/scripts/check_floorplan.tcl: grade100/scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	@cp $< $@

g100-check-floorplan: $(G100_SCRIPTS) $(G100_BUILD)/src/scripts/check_floorplan.tcl
	@env CHECK_DEF=$(G100_FLOW_BUILD)/final.def CHECK_SETTINGS=$(G100_FLOW)/settings.tcl FLOW_BUILD=$(G100_FLOW_BUILD) \
		openroad -exit -no_init $(G100_BUILD)/src/scripts/check_floorplan.tcl

g100-check-density:
	@$(MAKE) --no-print-directory check-density DENSITY_GDS=$(G100_FLOW_BUILD)/final.gds DENSITY_NAME=g100

.PHONY: g100-equivalence g100-scan-shift g100-check-x g100-check-clocks g100-check-floorplan g100-check-density

# Checks of the grade in every landing: lock, design and bench at sign-off, latency on the RTL with
# its bad input, the ECO patches, and the flow to detailed placement with its placed slack check
g100-ci-bench:
	signoff run signoff/loksa_bf_100.toml --only lock,design,bench --out $(SIGNOFF_OUT)/g100_bench

g100-ci: g100-ci-bench g100-check-latency g100-check-latency-cases check-eco-patches g100-equivalence-units \
		g100-equivalence-units-cases g100-place
	@$(MAKE) --no-print-directory g100-check-floorplan-cases
	@echo "g100-ci: all checks passed"

.PHONY: g100-ci g100-ci-bench

# The grade's units that keep rev A's registers, proved equal to rev A's RTL, and a wrong copy of
# one, which must fail
G100_KEPT_UNITS := east_tx
G100_UNIT_DIR := $(G100_BUILD)/eq_units
G100_UNIT_CASE := tests/cases/g100_east_tx_pop.patch
# Modules that the units instantiate
G100_UNIT_SUPPORT := rtl/clock_gate.v

g100-equivalence-units: $(foreach unit,$(G100_KEPT_UNITS),rtl/$(unit).v grade100/rtl/$(unit).v) $(EQUIVALENCE_INPUTS)
	@for unit in $(G100_KEPT_UNITS); do \
		echo "equivalence: the grade's $$unit against rev A's at $$(date +%T)"; \
		( $(call unit_equivalence_run,$$unit,$(CELL_LIB),rtl/$$unit.v $(G100_UNIT_SUPPORT),grade100/rtl/$$unit.v $(G100_UNIT_SUPPORT),$(G100_UNIT_DIR)/$$unit) ) || exit 1; \
	done

g100-equivalence-units-cases: $(G100_UNIT_CASE) grade100/rtl/east_tx.v rtl/east_tx.v $(EQUIVALENCE_INPUTS)
	@rm -rf $(G100_UNIT_DIR)/case && mkdir -p $(G100_UNIT_DIR)/case/grade100/rtl
	@cp grade100/rtl/east_tx.v $(G100_UNIT_DIR)/case/grade100/rtl/
	@patch -s -p1 --no-backup-if-mismatch -d $(G100_UNIT_DIR)/case < $(G100_UNIT_CASE)
	@echo "equivalence: the wrong east_tx of $(G100_UNIT_CASE) against rev A's at $$(date +%T)"
	@if ( $(call unit_equivalence_run,east_tx,$(CELL_LIB),rtl/east_tx.v $(G100_UNIT_SUPPORT),$(G100_UNIT_DIR)/case/grade100/rtl/east_tx.v $(G100_UNIT_SUPPORT),$(G100_UNIT_DIR)/case/run) ); then \
		echo "g100-equivalence-units-cases: the wrong east_tx was not caught"; exit 1; fi
	@$(call equivalence_refuted,$(G100_UNIT_DIR)/case/run) || { echo "g100-equivalence-units-cases: no not-equivalent verdict"; exit 1; }
	@echo "g100-equivalence-units-cases: the wrong east_tx failed"

.PHONY: g100-equivalence-units g100-equivalence-units-cases

# The grade's floorplan check on a floorplan without its port 0 capture regions, which must fail the
# channel keepouts
G100_FLOORPLAN_CASE_DIR := $(G100_BUILD)/checks/floorplan_cases
g100-check-floorplan-cases: $(G100_SCRIPTS) $(G100_BUILD)/src/scripts/check_floorplan.tcl $(G100_FLOW_BUILD)/5_detail_place.def
	@mkdir -p $(G100_FLOORPLAN_CASE_DIR)
	@echo "g100-check-floorplan-cases: floorplan without the port 0 regions at $$(date +%T)"
	@grep -v -E '^ *- port0_[0-9]+ ' $(G100_FLOW_BUILD)/3_pdn.def > $(G100_FLOORPLAN_CASE_DIR)/no_port0.def
	@env CHECK_DEF=$(G100_FLOW_BUILD)/5_detail_place.def CHECK_FLOORPLAN=$(G100_FLOORPLAN_CASE_DIR)/no_port0.def \
		CHECK_SETTINGS=$(G100_FLOW)/settings.tcl FLOW_BUILD=$(G100_FLOW_BUILD) \
		openroad -exit -no_init $(G100_BUILD)/src/scripts/check_floorplan.tcl > $(G100_FLOORPLAN_CASE_DIR)/no_port0.log 2>&1; \
	grep -E '^FAIL keepouts.soft' $(G100_FLOORPLAN_CASE_DIR)/no_port0.log \
		|| { echo "g100-check-floorplan-cases: the floorplan without port 0 regions was not caught"; exit 1; }
	@echo "g100-check-floorplan-cases: the bad input failed"

.PHONY: g100-check-floorplan g100-check-floorplan-cases
