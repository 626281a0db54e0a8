# Loksa-BF functional ECOs on the routed databases

# Each stage starts from the final database of the one before it
ECO_START_flag := $(FLOW_BUILD)
ECO_START_revb := $(ECO_DIR)/flag/flow
ECO_COMPARE := eco/eco_compare.py
ECO_COMPARE_OPTIONS := --hold scan_en=0 --hold test_mode=0 --skip-port 'scan_out\[[0-9]+\]' --width 16384

# Points that the comparison's random words cannot show as changed
# Rev B moves the flag's set onto the saturation detect, which differs from the range check only
# where rounding carries a value out of range. The equivalence check of the final netlist finds
# such a point, which is then listed here.
ECO_CHANGED_flag :=
ECO_CHANGED_revb := u_east_tx.overflow$$$$_DFF_PP0_/D

.PHONY: eco-flag eco-revb eco-check eco-timing $(addprefix eco-check-,$(ECO_STAGES))

# $(call eco_layout,STAGE): patch, routes, final database and GDS of one stage
define eco_layout
$(ECO_DIR)/$(1)/flow/lib/$(notdir $(MACRO_LIB)): $(FLOW_MACRO_LIB)
	@mkdir -p $$(dir $$@)
	@cp $$< $$@

# Compare the patched netlist with the database's and write the patch
$(ECO_DIR)/$(1)/flow/eco_plan.sha: $(ECO_START_$(1))/final.v $(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v $(ECO_COMPARE) \
		$(CELL_LIB) $(MACRO_LIB) stamp-always
	$$(call stamp,$$^,python3 $(ECO_COMPARE) $(ECO_COMPARE_OPTIONS) $(ECO_CHANGED_$(1)))

$(ECO_DIR)/$(1)/flow/eco_plan.tcl: $(ECO_DIR)/$(1)/flow/eco_plan.sha
	@echo "eco: compare $(1) with $(ECO_START_$(1))/final.v at $$$$(date +%T)"
	@python3 $(ECO_COMPARE) --liberty $(CELL_LIB) --liberty $(MACRO_LIB) --layout $(ECO_START_$(1))/final.v \
		--synth $(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v --top $(DESIGN_TOP) $(ECO_COMPARE_OPTIONS) \
		$(foreach point,$(ECO_CHANGED_$(1)),--changed '$(point)') --prefix eco_$(1)_ --plan $$@ > $(ECO_DIR)/$(1)/flow/eco_compare.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/$(1)/flow/eco_compare.log; exit 1; }
	@grep -E 'changed|added|copied' $(ECO_DIR)/$(1)/flow/eco_compare.log

# Patch, place, repair and route globally, then route in detail and finish
$(ECO_DIR)/$(1)/flow/7_global_route.sha: $(ECO_DIR)/$(1)/flow/eco_plan.tcl $(ECO_START_$(1))/final.odb \
		$(ECO_START_$(1))/scan_chains.txt $(ECO_DIR)/$(1)/flow/lib/$(notdir $(MACRO_LIB)) eco/eco_patch.tcl $(FLOW_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(ECO_DIR)/$(1)/flow/7_global_route.odb: $(ECO_DIR)/$(1)/flow/7_global_route.sha
	@echo "eco: patch $(1) at $$$$(date +%T)"
	@export ECO_STAGE=$(1) ECO_START=$(ECO_START_$(1))/final.odb ECO_PLAN=$(ECO_DIR)/$(1)/flow/eco_plan.tcl \
		ECO_CHAINS_IN=$(ECO_START_$(1))/scan_chains.txt; \
	$$(call pnr_run,eco/eco_patch.tcl,$(ECO_DIR)/$(1)/flow,$(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v,$(ECO_DIR)/$(1)/flow/7_global_route.log)
	@grep -E '^eco_patch: (east port|.*cells added|.*chain [0-9]|changed|.*global route)' $(ECO_DIR)/$(1)/flow/7_global_route.log

$(ECO_DIR)/$(1)/flow/scan_chains.txt: $(ECO_DIR)/$(1)/flow/7_global_route.odb
	@test -f $$@ || { echo "$$@ is missing: remove $$< and run again"; exit 1; }

$(ECO_DIR)/$(1)/flow/8_detail_route.sha: $(ECO_DIR)/$(1)/flow/7_global_route.odb eco/eco_route.tcl $(FLOW_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(ECO_DIR)/$(1)/flow/8_detail_route.odb: $(ECO_DIR)/$(1)/flow/8_detail_route.sha
	@echo "eco: detailed route of $(1) at $$$$(date +%T)"
	@$$(call pnr_run,eco/eco_route.tcl,$(ECO_DIR)/$(1)/flow,$(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v,$(ECO_DIR)/$(1)/flow/8_detail_route.log)

$(ECO_DIR)/$(1)/flow/final.sha: $(ECO_DIR)/$(1)/flow/8_detail_route.odb flow/finish.tcl $(FLOW_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(ECO_DIR)/$(1)/flow/final.odb: $(ECO_DIR)/$(1)/flow/final.sha
	@echo "eco: finish $(1) at $$$$(date +%T)"
	@$$(call pnr_run,flow/finish.tcl,$(ECO_DIR)/$(1)/flow,$(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v,$(ECO_DIR)/$(1)/flow/final.log)
	@grep -E '^finish: (ss|ff) ' $(ECO_DIR)/$(1)/flow/final.log

$(ECO_DIR)/$(1)/flow/final.def $(ECO_DIR)/$(1)/flow/final.v: $(ECO_DIR)/$(1)/flow/final.odb
	@test -f $$@ || { echo "$$@ is missing: remove $$< and run again"; exit 1; }

# Merge the GDS as for rev A
$(ECO_DIR)/$(1)/flow/final_gds.sha: $(ECO_DIR)/$(1)/flow/final.def $(FLOW_MACRO_LEF) $(GDS_MERGE) $(CELL_GDS) $(MACRO_GDS) stamp-always
	$$(call stamp,$$^,$(PYTHON_EXE))

$(ECO_DIR)/$(1)/flow/final.gds: $(ECO_DIR)/$(1)/flow/final_gds.sha
	@echo "gds: $$@ at $$$$(date +%T)"
	@$(PYTHON_EXE) $(GDS_MERGE) --def $(ECO_DIR)/$(1)/flow/final.def --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_MACRO_LEF) \
		--gds $(CELL_GDS) --gds $(MACRO_GDS) --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--out $$@ > $(ECO_DIR)/$(1)/flow/final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/flow/final_gds.log; exit 1; }
	@grep -E '^gds:' $(ECO_DIR)/$(1)/flow/final_gds.log

# List the flops that the patch adds and the cells that it sweeps, for the sign-off's frozen table
$(ECO_DIR)/$(1)/flow/frozen_except.toml: $(ECO_DIR)/$(1)/flow/7_global_route.odb
	@{ echo "# Generated by make eco-$(1) (eco/layout.mk) from the patch log: flops the patch adds and cells it sweeps"; \
	echo "[frozen]"; \
	echo "except = ["; \
	{ sed -n 's/^eco_compare: added: \([^ ]*\) .*/\1/p' $(ECO_DIR)/$(1)/flow/eco_compare.log; \
	  sed -n 's/^eco_patch: removed [^ ]* \([^ ]*\)$$$$/\1/p' $(ECO_DIR)/$(1)/flow/7_global_route.log; } \
	| sed 's/\\/\\\\/g; s/.*/  "&",/'; \
	echo "]"; } > $$@
	@echo "eco: $$$$(grep -c '^  "' $$@) names excepted from the frozen checks of $(1)"

eco-$(1): $(ECO_DIR)/$(1)/flow/final.def $(ECO_DIR)/$(1)/flow/final.v $(ECO_DIR)/$(1)/flow/final.gds \
		$(ECO_DIR)/$(1)/flow/scan_chains.txt $(ECO_DIR)/$(1)/flow/frozen_except.toml

# Prove the final netlist equal to the patched RTL, and shift every chain
$(ECO_DIR)/$(1)/eqcheck.sha: $(ECO_DIR)/$(1)/flow/final.v $(ECO_DIR)/$(1)/src/design.json $(EQUIVALENCE_INPUTS) stamp-always
	$$(call stamp,$$^ $$(call eco_rtl,$(1)),$$(EQUIVALENCE_COMMAND))

$(ECO_DIR)/$(1)/eqcheck/passed: $(ECO_DIR)/$(1)/eqcheck.sha
	@echo "equivalence: final netlist of $(1) against its patched RTL at $$$$(date +%T)"
	@$$(call equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$$(call eco_rtl,$(1)),$(ECO_DIR)/$(1)/flow/final.v,$(ECO_DIR)/$(1)/eqcheck)
	@touch $$@

eco-check-$(1): $(ECO_DIR)/$(1)/eqcheck/passed $(ECO_DIR)/$(1)/flow/scan_chains.txt
	@echo "scan shift: $(1) at $$$$(date +%T)"
	@python3 scripts/scan_shift_check.py --netlist $(ECO_DIR)/$(1)/flow/final.v --chains $(ECO_DIR)/$(1)/flow/scan_chains.txt \
		--top $(DESIGN_TOP) --work $(ECO_DIR)/$(1)/scan_check --model tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_layout,$(stage))))

eco-check: $(addprefix eco-check-,$(ECO_STAGES))
	@echo "eco-check: equivalence and scan shift of $(ECO_STAGES) passed"

# Paths into the east port register before and after each stage, on extracted wires
eco-timing: $(FLOW_BUILD)/final.odb $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage)/flow/final.odb)
	@for database in $^; do EAST_PATH_DB=$$database FLOW_THREADS=$(PNR_THREADS) $(PNR) eco/east_path.tcl 2>&1 \
		| grep '^east_path:' || exit 1; done
