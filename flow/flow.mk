# Loksa-BF synthesis, floorplan and placement

include tools/tools.mk

DESIGN_TOP := loksa_bf
SYNTH_DIR ?= build/synth
FLOW_BUILD ?= build/flow
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_SDC := constraints/$(DESIGN_TOP).sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETTINGS := flow/settings.tcl
SCAN_HOOKS := $(wildcard flow/scan_replace.tcl flow/scan_stitch.tcl)

# Run-time copy of the SRAM view without its 0.04 ns pin limit
MACRO_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_MACRO_LIB := $(FLOW_BUILD)/lib/$(notdir $(MACRO_LIB))

.PHONY: synth floorplan place

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) design.json
	@echo "synthesis: $(DESIGN_TOP)"
	$(call synth_run,$(DESIGN_TOP),$@,$(SYNTH_DIR)/reports,$(FLOW_SDC),$(RTL_FILES))

$(FLOW_MACRO_LIB): $(MACRO_LIB)
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

floorplan: $(FLOW_BUILD)/3_pdn.odb

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(FLOW_MACRO_LIB) $(FLOW_SDC) $(FLOW_SETTINGS) flow/floorplan.tcl
	@echo "layout: floorplan"
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/1_floorplan.log)

$(FLOW_BUILD)/2_taps.odb: $(FLOW_BUILD)/1_floorplan.odb flow/taps.tcl
	@echo "layout: taps"
	$(call pnr_run,flow/taps.tcl,$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/2_taps.log)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_taps.odb flow/pdn.tcl
	@echo "layout: power grid"
	$(call pnr_run,flow/pdn.tcl,$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/3_pdn.log)

place: $(FLOW_BUILD)/5_detail_place.def

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl $(SCAN_HOOKS)
	@echo "layout: global placement"
	$(call pnr_run,flow/global_place.tcl,$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/4_global_place.log)

$(FLOW_BUILD)/5_detail_place.def: $(FLOW_BUILD)/4_global_place.odb flow/detail_place.tcl
	@echo "layout: detailed placement"
	$(call pnr_run,flow/detail_place.tcl,$(FLOW_BUILD),$(NETLIST),$(FLOW_BUILD)/5_detail_place.log)
