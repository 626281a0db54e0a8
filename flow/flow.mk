# Loksa-BF synthesis, floorplan and placement

include tools/tools.mk

DESIGN_TOP := loksa_bf
SYNTH_DIR ?= build/synth
FLOW_BUILD ?= build/flow
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_SDC := constraints/$(DESIGN_TOP).sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/settings.tcl flow/stage_checks.tcl $(FLOW_SDC) tools/tools.mk

# Run-time copy of the SRAM view without its 0.04 ns pin limit
MACRO_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_MACRO_LIB := $(FLOW_BUILD)/lib/$(notdir $(MACRO_LIB))

.PHONY: synth floorplan place stamp-always
.DELETE_ON_ERROR:

# Content stamps
# A stamp holds the sha256 of a step's inputs and the command that runs it, and is rewritten only
# when these change, so that a step is redone on a change of content rather than of time.
stamp = @mkdir -p $(@D); { echo '$(2)'; sha256sum $(filter-out stamp-always,$(1)); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sha: $(RTL_FILES) $(SYNTH_SCRIPT) design.json $(FLOW_COMMON) flow/check_netlist.tcl $(FLOW_MACRO_LIB) stamp-always
	$(call stamp,$^,$(SYNTH) $(SYNTH_THREADS))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@echo "synthesis: $(DESIGN_TOP) at $$(date +%T)"
	@$(call synth_run,$(DESIGN_TOP),$@,$(SYNTH_DIR)/reports,$(FLOW_SDC),$(RTL_FILES))
	@grep -E 'FLOW-040' $(SYNTH_DIR)/reports/synth.log || true
	@$(call pnr_run,flow/check_netlist.tcl,$(FLOW_BUILD),$@,$(SYNTH_DIR)/reports/check_netlist.log)

$(FLOW_MACRO_LIB): $(MACRO_LIB)
	@mkdir -p $(dir $@)
	@sed '/max_transition *: *0\.04 *;/d' $< > $@

# Layout stages
# $(call layout_stage,STAGE,SCRIPT,INPUTS): the stage writes $(FLOW_BUILD)/STAGE.odb and its log.
define layout_stage
$(FLOW_BUILD)/$(1).sha: $(3) $(2) $(FLOW_COMMON) stamp-always
	$$(call stamp,$$^,$$(PNR) $$(PNR_THREADS))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha
	@echo "layout: $(1) at $$$$(date +%T)"
	@$$(call pnr_run,$(2),$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/$(1).log)
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl,$(NETLIST) $(FLOW_MACRO_LIB) flow/scan_replace.tcl))
$(eval $(call layout_stage,1_2_scan_swap,flow/swap_flops.tcl,$(FLOW_BUILD)/1_1_floorplan.odb flow/scan_replace.tcl))
$(eval $(call layout_stage,2_taps,flow/taps.tcl,$(FLOW_BUILD)/1_2_scan_swap.odb))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(FLOW_BUILD)/2_taps.odb))
$(eval $(call layout_stage,4_1_global_place,flow/global_place.tcl,$(FLOW_BUILD)/3_pdn.odb))
$(eval $(call layout_stage,4_2_spares,flow/spares.tcl,$(FLOW_BUILD)/4_1_global_place.odb))
$(eval $(call layout_stage,4_3_scan_stitch,flow/stitch_chains.tcl,$(FLOW_BUILD)/4_2_spares.odb flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_detail_place,flow/detail_place.tcl,$(FLOW_BUILD)/4_3_scan_stitch.odb))

# The grid stage also writes the starting floorplan as DEF, and detailed placement its DEF and netlist.
$(FLOW_BUILD)/3_pdn.def: $(FLOW_BUILD)/3_pdn.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(FLOW_BUILD)/5_detail_place.def $(FLOW_BUILD)/5_detail_place.v: $(FLOW_BUILD)/5_detail_place.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

floorplan: $(FLOW_BUILD)/3_pdn.def

place: $(FLOW_BUILD)/5_detail_place.def $(FLOW_BUILD)/5_detail_place.v

# Clock tree, routing and the final layout

# Run-time copy of the SRAM abstract with gate areas on its inputs
# The kit's abstract has no antenna values, so nets into the SRAMs would pass the router's check
# while breaking the rule in the GDS.
MACRO_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_MACRO_LEF := $(FLOW_BUILD)/lef/$(notdir $(MACRO_LEF))

$(FLOW_MACRO_LEF): $(MACRO_LEF)
	@mkdir -p $(dir $@)
	@awk '/DIRECTION INPUT/ {print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@
	@echo "macro abstract: $$(grep -c ANTENNAGATEAREA $@) input pins with a gate area in $@"

# Layout stages after placement
$(eval $(call layout_stage,6_cts,flow/cts.tcl,$(FLOW_BUILD)/5_detail_place.odb))
$(eval $(call layout_stage,7_global_route,flow/global_route.tcl,$(FLOW_BUILD)/6_cts.odb $(FLOW_MACRO_LEF)))
$(eval $(call layout_stage,8_detail_route,flow/detail_route.tcl,$(FLOW_BUILD)/7_global_route.odb))
$(eval $(call layout_stage,final,flow/finish.tcl,$(FLOW_BUILD)/8_detail_route.odb))

# The finish stage also writes the DEF and the netlist, and the GDS is merged from it.
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

GDS_MERGE := scripts/merge_gds.py
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(FLOW_BUILD)/final_gds.sha: $(FLOW_BUILD)/final.def $(FLOW_MACRO_LEF) $(GDS_MERGE) $(CELL_GDS) $(MACRO_GDS) stamp-always
	$(call stamp,$^,$(PYTHON_EXE))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final_gds.sha
	@echo "gds: $@ at $$(date +%T)"
	@$(PYTHON_EXE) $(GDS_MERGE) --def $(FLOW_BUILD)/final.def --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(FLOW_MACRO_LEF) \
		--gds $(CELL_GDS) --gds $(MACRO_GDS) --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--out $@ > $(FLOW_BUILD)/final_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/final_gds.log; exit 1; }
	@grep -E '^gds:' $(FLOW_BUILD)/final_gds.log

.PHONY: cts route final
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/8_detail_route.odb
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds
