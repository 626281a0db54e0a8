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
$(eval $(call layout_stage,4_2_scan_stitch,flow/stitch_chains.tcl,$(FLOW_BUILD)/4_1_global_place.odb flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_detail_place,flow/detail_place.tcl,$(FLOW_BUILD)/4_2_scan_stitch.odb))

# The grid stage also writes the starting floorplan as DEF, and detailed placement its DEF and netlist.
$(FLOW_BUILD)/3_pdn.def: $(FLOW_BUILD)/3_pdn.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
$(FLOW_BUILD)/5_detail_place.def $(FLOW_BUILD)/5_detail_place.v: $(FLOW_BUILD)/5_detail_place.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

floorplan: $(FLOW_BUILD)/3_pdn.def

place: $(FLOW_BUILD)/5_detail_place.def $(FLOW_BUILD)/5_detail_place.v
