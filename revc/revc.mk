# Loksa-BF rev C: sources, synthesis and layout in a build folder of its own
#
# Rev C is rev A1's function with a clock gate on each macro port. Its design description names
# its own modules (revc/rtl) in place of rev A's, its constraints are constraints/loksa_bf_revc.sdc,
# and its layout scripts are rev A's flow scripts with rev C's settings (revc/flow/settings.tcl)
# appended to rev A's, and with any stage script of revc/flow in place of rev A's. Its testbench is
# rev A1's with rev C's ID value, by revc/bench.patch.

REVC_DESIGN := revc/design.json
REVC_BUILD ?= build/revc
REVC_SRC := $(REVC_BUILD)/src
REVC_SYNTH_DIR := $(REVC_BUILD)/synth
REVC_FLOW_BUILD := $(REVC_BUILD)/flow
REVC_NETLIST := $(REVC_SYNTH_DIR)/$(DESIGN_TOP).v
REVC_SDC := constraints/loksa_bf_revc.sdc
REVC_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVC_DESIGN)"))["files"]))')
REVC_FLOW := $(REVC_SRC)/flow
REVC_OWN_SCRIPTS := $(filter-out revc/flow/settings.tcl,$(wildcard revc/flow/*.tcl))
REVC_SCRIPTS := $(addprefix $(REVC_FLOW)/,$(sort $(notdir $(wildcard flow/*.tcl) $(REVC_OWN_SCRIPTS))))
REVC_COMMON := $(REVC_FLOW)/settings.tcl $(REVC_FLOW)/stage_checks.tcl $(REVC_SDC) tools/tools.mk
REVC_MACRO_LIB := $(REVC_FLOW_BUILD)/lib/$(notdir $(MACRO_LIB))
REVC_MACRO_LEF := $(REVC_FLOW_BUILD)/lef/$(notdir $(MACRO_LEF))
REVC_BENCH_PATCH := revc/bench.patch
REVC_BENCH := $(REVC_SRC)/tb/loksa_bf_tb.sv $(REVC_SRC)/tb/loksa_bf_model.sv

.PHONY: revc-sources revc-scripts revc-synth revc-floorplan revc-place revc-cts revc-groute revc-route revc-final

# Rev C's testbench: rev A1's, with the one line of rev C's patch
$(REVC_SRC)/tb.sha: $(ECO_DIR)/reva1/src/design.json $(REVC_BENCH_PATCH) stamp-always
	$(call stamp,$(ECO_DIR)/reva1/src/tb/loksa_bf_tb.sv $(ECO_DIR)/reva1/src/tb/loksa_bf_model.sv $(REVC_BENCH_PATCH),patch -p1)

$(REVC_BENCH): $(REVC_SRC)/tb.sha
	@echo "revc: testbench of rev A1 with $(REVC_BENCH_PATCH) at $$(date +%T)"
	@rm -rf $(REVC_SRC)/tb && mkdir -p $(REVC_SRC)/tb
	@cp $(ECO_DIR)/reva1/src/tb/loksa_bf_tb.sv $(ECO_DIR)/reva1/src/tb/loksa_bf_model.sv $(REVC_SRC)/tb/
	@patch -s -p1 --no-backup-if-mismatch -r - -d $(REVC_SRC) < $(REVC_BENCH_PATCH)

revc-sources: $(REVC_BENCH)

# Rev C's layout scripts
$(REVC_FLOW)/settings.tcl: flow/settings.tcl revc/flow/settings.tcl
	@mkdir -p $(@D)
	@{ cat flow/settings.tcl; echo; echo "# Loksa-BF rev C: its own settings, appended by make from revc/flow/settings.tcl"; \
	cat revc/flow/settings.tcl; } > $@

$(REVC_FLOW)/%.tcl: revc/flow/%.tcl
	@mkdir -p $(@D)
	@cp $< $@

$(REVC_FLOW)/%.tcl: flow/%.tcl
	@mkdir -p $(@D)
	@cp $< $@

revc-scripts: $(REVC_SCRIPTS)

# Run-time copies of the SRAM views, as for rev A
$(REVC_MACRO_LIB): $(MACRO_LIB)
	@mkdir -p $(dir $@)
	@sed '/max_transition *: *0\.04 *;/d' $< > $@

$(REVC_MACRO_LEF): $(MACRO_LEF)
	@mkdir -p $(dir $@)
	@awk '/DIRECTION INPUT/ {print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# Synthesis, with rev A's script and clock
revc-synth: $(REVC_NETLIST)

$(REVC_SYNTH_DIR)/synth.sha: $(REVC_RTL_FILES) $(SYNTH_SCRIPT) $(REVC_DESIGN) $(REVC_COMMON) $(REVC_FLOW)/check_netlist.tcl \
		$(REVC_MACRO_LIB) stamp-always
	$(call stamp,$^,$(SYNTH) $(SYNTH_THREADS))

$(REVC_NETLIST): $(REVC_SYNTH_DIR)/synth.sha
	@echo "synthesis: $(DESIGN_TOP), rev C, at $$(date +%T)"
	@$(call synth_run,$(DESIGN_TOP),$@,$(REVC_SYNTH_DIR)/reports,$(REVC_SDC),$(REVC_RTL_FILES))
	@$(call pnr_run,$(REVC_FLOW)/check_netlist.tcl,$(REVC_FLOW_BUILD),$@,$(REVC_SYNTH_DIR)/reports/check_netlist.log)

# Layout stages: $(call revc_stage,STAGE,INPUTS,SCRIPT)
define revc_stage
$(REVC_FLOW_BUILD)/$(1).sha: $(2) $(REVC_FLOW)/$(3).tcl $(REVC_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(REVC_FLOW_BUILD)/$(1).odb: $(REVC_FLOW_BUILD)/$(1).sha
	@echo "layout: rev C, $(1) at $$$$(date +%T)"
	@$$(call pnr_run,$(REVC_FLOW)/$(3).tcl,$(REVC_FLOW_BUILD),$(REVC_NETLIST),$(REVC_FLOW_BUILD)/$(1).log)
endef

$(eval $(call revc_stage,1_1_floorplan,$(REVC_NETLIST) $(REVC_MACRO_LIB) $(REVC_FLOW)/scan_replace.tcl,floorplan))
$(eval $(call revc_stage,1_2_scan_swap,$(REVC_FLOW_BUILD)/1_1_floorplan.odb $(REVC_FLOW)/scan_replace.tcl,swap_flops))
$(eval $(call revc_stage,2_taps,$(REVC_FLOW_BUILD)/1_2_scan_swap.odb,taps))
$(eval $(call revc_stage,3_pdn,$(REVC_FLOW_BUILD)/2_taps.odb,pdn))
$(eval $(call revc_stage,4_1_global_place,$(REVC_FLOW_BUILD)/3_pdn.odb,global_place))
$(eval $(call revc_stage,4_2_spares,$(REVC_FLOW_BUILD)/4_1_global_place.odb,spares))
$(eval $(call revc_stage,4_3_scan_stitch,$(REVC_FLOW_BUILD)/4_2_spares.odb $(REVC_FLOW)/scan_stitch.tcl,stitch_chains))
$(eval $(call revc_stage,5_detail_place,$(REVC_FLOW_BUILD)/4_3_scan_stitch.odb,detail_place))
$(eval $(call revc_stage,6_cts,$(REVC_FLOW_BUILD)/5_detail_place.odb,cts))
$(eval $(call revc_stage,7_global_route,$(REVC_FLOW_BUILD)/6_cts.odb $(REVC_MACRO_LEF),global_route))
$(eval $(call revc_stage,8_detail_route,$(REVC_FLOW_BUILD)/7_global_route.odb,detail_route))
$(eval $(call revc_stage,final,$(REVC_FLOW_BUILD)/8_detail_route.odb,finish))

$(REVC_FLOW_BUILD)/3_pdn.def: $(REVC_FLOW_BUILD)/3_pdn.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(REVC_FLOW_BUILD)/5_detail_place.def $(REVC_FLOW_BUILD)/5_detail_place.v: $(REVC_FLOW_BUILD)/5_detail_place.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(REVC_FLOW_BUILD)/final.def $(REVC_FLOW_BUILD)/final.v: $(REVC_FLOW_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

$(REVC_FLOW_BUILD)/final_gds.sha: $(REVC_FLOW_BUILD)/final.def $(REVC_MACRO_LEF) $(GDS_MERGE) $(CELL_GDS) $(MACRO_GDS) stamp-always
	$(call stamp,$^,$(PYTHON_EXE))

$(REVC_FLOW_BUILD)/final.gds: $(REVC_FLOW_BUILD)/final_gds.sha
	@echo "gds: $@ at $$(date +%T)"
	@$(PYTHON_EXE) $(GDS_MERGE) --def $(REVC_FLOW_BUILD)/final.def --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(REVC_MACRO_LEF) \
		--gds $(CELL_GDS) --gds $(MACRO_GDS) --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--out $@ > $(REVC_FLOW_BUILD)/final_gds.log 2>&1 || { tail -20 $(REVC_FLOW_BUILD)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(REVC_FLOW_BUILD)/final_gds.log

revc-floorplan: $(REVC_FLOW_BUILD)/3_pdn.def
revc-place: $(REVC_FLOW_BUILD)/5_detail_place.def $(REVC_FLOW_BUILD)/5_detail_place.v
revc-cts: $(REVC_FLOW_BUILD)/6_cts.odb
revc-groute: $(REVC_FLOW_BUILD)/7_global_route.odb
revc-route: $(REVC_FLOW_BUILD)/8_detail_route.odb
revc-final: $(REVC_FLOW_BUILD)/final.def $(REVC_FLOW_BUILD)/final.v $(REVC_FLOW_BUILD)/final.gds

# Worst setup path of each class at ss of a stage of rev C (REVC_STAGE=5_detail_place)
REVC_STAGE ?= 7_global_route
revc-placement-report: scripts/placement_report.tcl $(REVC_SCRIPTS)
	@mkdir -p $(REVC_SRC)/scripts && cp scripts/placement_report.tcl $(REVC_SRC)/scripts/
	@echo "placement-report: $(REVC_FLOW_BUILD)/$(REVC_STAGE).odb at $$(date +%T)"
	@export PLACEMENT_STAGE=$(REVC_STAGE); \
	$(call pnr_run,$(REVC_SRC)/scripts/placement_report.tcl,$(REVC_FLOW_BUILD),$(REVC_NETLIST),$(REVC_FLOW_BUILD)/placement_report_$(REVC_STAGE).log)
	@grep '^placement_report:' $(REVC_FLOW_BUILD)/placement_report_$(REVC_STAGE).log

# The testbench on rev C's RTL, every run (make revc-sim, or revc-sim-TEST for one)
REVC_SIM_DIR := $(REVC_BUILD)/sim
REVC_FILE_LIST := $(REVC_BUILD)/files.f
REVC_SIM_TESTS := workload backpressure ahb resets late_reset faults scale dr1 zone zone_a1 resets_random2

$(REVC_FILE_LIST): $(REVC_DESIGN) $(ECO_DIR)/reva1/src/design.json
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(REVC_DESIGN)"))["files"]))'; \
	grep -v -E '^$(ECO_DIR)/reva1/src/rtl/|/loksa_bf_(tb|model)\.sv$$' $(ECO_DIR)/reva1/src/tb/files.f; \
	echo $(REVC_SRC)/tb/loksa_bf_model.sv; echo $(REVC_SRC)/tb/loksa_bf_tb.sv; } > $@

revc-sim: $(addprefix $(REVC_SIM_DIR)/,$(addsuffix .passed,$(REVC_SIM_TESTS)))
	@echo "revc-sim: $(words $^) runs passed"

.PRECIOUS: $(REVC_SIM_DIR)/%.passed

revc-sim-%: $(REVC_SIM_DIR)/%.passed
	@true

$(REVC_SIM_DIR)/%.passed: $(REVC_RTL_FILES) $(REVC_FILE_LIST) $(REVC_BENCH) $(wildcard tb/models/*.v)
	@mkdir -p $(REVC_SIM_DIR)
	@echo "revc-sim: $* at $$(date +%T)"
	@test=$*; options=""; if [ "$${test#resets_random}" != "$$test" ]; then options="$(call SIM_RANDOM_START,$${test#resets_random})"; test=resets; fi; \
	$(call sim_list_run,$$test,$$options,$(REVC_SIM_DIR)/$*.log,$(REVC_FILE_LIST),11.764); status=$$?; \
	tail -1 $(REVC_SIM_DIR)/$*.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(REVC_SIM_DIR)/$*.log)" != "BENCH PASS" ]; then echo "revc-sim: $* failed"; exit 1; fi
	@touch $@

.PHONY: revc-sim revc-placement-report

include revc/verify.mk
include revc/equivalence.mk
include revc/views.mk

# Rev C's clock tree stage on bad placed databases, each of which must fail its named check
#   gate_far: one port gate moved 200 um from its pin, which fails the reach of the port gates
#   pin_on_clock: one macro clock pin on the core clock, which stops the stage at once
REVC_CTS_CASES := gate_far:'check port_gates +FAIL' pin_on_clock:'is not driven by its own port gate alone'
REVC_CTS_CASE_DIR := $(REVC_BUILD)/checks/cts_cases
revc-cts-cases: $(REVC_FLOW_BUILD)/5_detail_place.odb $(REVC_SCRIPTS) $(wildcard tests/cases/revc_cts_*.tcl)
	@for entry in $(REVC_CTS_CASES); do \
		name=$${entry%%:*}; message=$${entry#*:}; message=$${message//\'/}; copy=$(REVC_CTS_CASE_DIR)/$$name; \
		echo "revc-cts-cases: $$name at $$(date +%T)"; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(REVC_FLOW_BUILD)/lib $$copy/; \
		CASE_INPUT=$(REVC_FLOW_BUILD)/5_detail_place.odb CASE_OUTPUT=$$copy/5_detail_place.odb \
			$(PNR) tests/cases/revc_cts_$$name.tcl > $$copy/case.log 2>&1 || { tail -5 $$copy/case.log; exit 1; }; \
		if ( $(call pnr_run,$(REVC_FLOW)/cts.tcl,$$copy,$(REVC_NETLIST),$$copy/cts.log) ) > /dev/null 2>&1; then \
			echo "revc-cts-cases: $$name passed the clock tree stage"; exit 1; fi; \
		grep -E "$$message" $$copy/cts.log || { echo "revc-cts-cases: $$name failed without '$$message', log in $$copy/cts.log"; exit 1; }; \
	done
	@echo "revc-cts-cases: every bad database failed the clock tree stage"

.PHONY: revc-cts-cases

# Macro clock arrivals of both ports through their gates, the half-cycle captures of the read data
# and the port gates' enables, on a routed layout with sign-off's parasitics, at ss and at ff.
# A negative slack fails, and so does a port 1 clock later than its capture registers at the pins.
# Port 0's reads are captured by the control port's response register, away from the pins, so its
# lead is printed for the record and only its slack is judged.
MACRO_CLOCKS_LAYOUT ?= $(REVC_FLOW_BUILD)
MACRO_CLOCKS_SDC ?= $(REVC_SDC)
MACRO_CLOCKS_SPEF_DIR ?= $(SIGNOFF_OUT)/revc_full/parasitics
MACRO_CLOCKS_OUT ?= $(REVC_BUILD)/checks/macro_clocks
revc-macro-clocks: scripts/macro_clocks.tcl
	@mkdir -p $(MACRO_CLOCKS_OUT)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		spef=$(MACRO_CLOCKS_SPEF_DIR)/$$corner.spef; \
		[ -s $$spef ] || { echo "revc-macro-clocks: $$spef is missing: run the sign-off first"; exit 1; }; \
		echo "revc-macro-clocks: $(MACRO_CLOCKS_LAYOUT) at $$corner at $$(date +%T)"; \
		MACRO_LAYOUT=$(MACRO_CLOCKS_LAYOUT) MACRO_SPEF=$$spef MACRO_SDC=$(MACRO_CLOCKS_SDC) MACRO_CORNER=$$corner \
		MACRO_OUT=$(MACRO_CLOCKS_OUT)/$$corner.tsv \
		$(call pnr_on,$(PNR_CPUS),scripts/macro_clocks.tcl,$(MACRO_CLOCKS_OUT)/$$corner.log) || { tail -5 $(MACRO_CLOCKS_OUT)/$$corner.log; exit 1; }; \
		grep '^macro_clocks: [a-z]' $(MACRO_CLOCKS_OUT)/$$corner.log | grep -v -E 'at (ss|ff)_|wrote'; \
	done
	@$(call macro_clocks_verdict,$(MACRO_CLOCKS_OUT)/ss_100C_1v60.tsv $(MACRO_CLOCKS_OUT)/ff_n40C_1v95.tsv)

# Judge the tables: $(call macro_clocks_verdict,TABLES)
macro_clocks_verdict = awk -F'\t' 'FNR == 1 { tables++ } FNR > 1 { rows++; for (field = ($$2 == 1 ? 6 : 7); field <= 10; field++) \
	if ($$field != "" && $$field + 0 < 0) { print "revc-macro-clocks: " $$1 " port " $$2 " column " field " is " $$field; bad++ } } \
	END { if (rows != 14 * tables) { print "revc-macro-clocks: " rows " rows in " tables " tables, not 14 each"; exit 1 } \
	if (bad) { print "revc-macro-clocks: FAIL"; exit 1 } print "revc-macro-clocks: PASS, every port 1 lead and every slack is positive" }' $(1)

# The verdict on a written table in which one port 1 clock arrives after its capture registers
revc-macro-clocks-cases: tests/cases/revc_macro_clocks_late.tsv
	@if $(call macro_clocks_verdict,tests/cases/revc_macro_clocks_late.tsv); then \
		echo "revc-macro-clocks-cases: the late port 1 clock was not caught"; exit 1; fi
	@echo "revc-macro-clocks-cases: the late port 1 clock failed"

.PHONY: revc-macro-clocks revc-macro-clocks-cases

# Setup slack of the placed layout at ss, read from the placement's report by class of path: every
# class must be met, and the logic-bound classes must keep the slack that the clock tree's skew takes
REVC_PLACED_RESERVE := 0.3
REVC_LOGIC_BOUND := phase path|complex multiply|accumulator loop
revc-placed-slack: $(REVC_FLOW_BUILD)/5_detail_place.odb
	@awk -v reserve=$(REVC_PLACED_RESERVE) 'BEGIN { classes = 0 } \
		/^detail_place: setup / { line = $$0; sub(/^detail_place: setup +/, "", line); \
			split(line, parts, / +-?[0-9]+\.[0-9]+ ns/); class = parts[1]; \
			match(line, /-?[0-9]+\.[0-9]+ ns/); slack = substr(line, RSTART, RLENGTH - 3) + 0; classes++; \
			need = (class ~ /^($(REVC_LOGIC_BOUND))$$/) ? reserve : 0; \
			if (slack < need) { print "revc-placed-slack: " class " " slack " ns, at least " need; bad++ } \
			else if (need > 0) print "revc-placed-slack: " class " " slack " ns, at least " need } \
		END { if (classes < 15) { print "revc-placed-slack: only " classes " classes in the report"; exit 1 } \
			if (bad) { print "revc-placed-slack: FAIL"; exit 1 } print "revc-placed-slack: PASS, " classes " classes met" }' \
		$(REVC_FLOW_BUILD)/5_detail_place.log

.PHONY: revc-placed-slack

# Early sign-off of rev C's placed layout; its best verdict is PARTIAL
REVC_EARLY_DIR := $(REVC_BUILD)/early
revc-early: $(REVC_FLOW_BUILD)/5_detail_place.def $(REVC_BENCH)
	@echo "early sign-off: $(REVC_FLOW_BUILD)/5_detail_place.def at $$(date +%T)"
	@$(SIGNOFF_RUN) run signoff/loksa_bf_revc.toml --early $(REVC_FLOW_BUILD)/5_detail_place.def \
		--out $(REVC_EARLY_DIR) > $(REVC_BUILD)/early.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(REVC_BUILD)/early.log; \
	if [ $$status -ne 0 ]; then tail -20 $(REVC_BUILD)/early.log; exit 1; fi; \
	grep -q '^SIGNOFF PARTIAL' $(REVC_BUILD)/early.log || { echo "early sign-off: the verdict is not PARTIAL"; exit 1; }

# Checks of rev C in every landing: lock, design and bench at sign-off, the gate and patch checks on
# their bad inputs, and the flow to detailed placement with its placed slack check, the early
# sign-off and the clock tree stage on its bad inputs
revc-ci-bench: $(REVC_BENCH)
	signoff run signoff/loksa_bf_revc.toml --only lock,design,bench --out $(SIGNOFF_OUT)/revc_bench

revc-ci: revc-ci-bench revc-check-gates-cases revc-check-bench-patch-cases revc-place
	@$(MAKE) --no-print-directory revc-placed-slack revc-early revc-cts-cases revc-macro-clocks-cases
	@echo "revc-ci: all checks passed"

.PHONY: revc-early revc-ci revc-ci-bench

# Scan shift through rev C's eight chains, with every macro clock pin held still by its gate
REVC_STILL := --still sky130_sram_2kbyte_1rw1r_32x512_8:clk0,clk1
revc-scan-shift: $(REVC_FLOW_BUILD)/final.v
	@python3 scripts/scan_shift_check.py --netlist $(REVC_FLOW_BUILD)/final.v --chains $(REVC_FLOW_BUILD)/scan_chains.txt \
		--top $(DESIGN_TOP) --work $(REVC_BUILD)/scan_check --model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(REVC_STILL)

# The same on rev A1's final netlist, whose macro clocks run in shift, which must fail
revc-scan-shift-cases: $(ECO_DIR)/reva1/flow/final.v
	@echo "revc-scan-shift-cases: rev A1's netlist, macro clocks ungated, at $$(date +%T)"
	@if python3 scripts/scan_shift_check.py --netlist $(ECO_DIR)/reva1/flow/final.v --chains $(ECO_DIR)/reva1/flow/scan_chains.txt \
		--top $(DESIGN_TOP) --work $(REVC_BUILD)/scan_check_cases --model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
		$(REVC_STILL) > $(REVC_BUILD)/scan_check_cases.log 2>&1; then \
		echo "revc-scan-shift-cases: rev A1's macro clocks were not caught"; exit 1; fi
	@grep -E ' [1-9][0-9]* rises of still clock pins' $(REVC_BUILD)/scan_check_cases.log \
		|| { echo "revc-scan-shift-cases: failed for another reason, log in $(REVC_BUILD)/scan_check_cases.log"; exit 1; }
	@echo "revc-scan-shift-cases: the ungated macro clocks failed"

.PHONY: revc-scan-shift revc-scan-shift-cases
include revc/checks.mk
