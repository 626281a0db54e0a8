# Loksa-BF rev C: equivalence

REVC_EQUIVALENCE_DIR := $(REVC_BUILD)/equivalence
REVC_EQUIVALENCE_NETLIST ?= $(REVC_FLOW_BUILD)/final.v

.PHONY: revc-equivalence revc-equivalence-cases revc-equivalence-reference revc-equivalence-reference-cases

# Prove the netlist equal to rev C's RTL, port clock gates included, as for rev A
revc-equivalence: $(REVC_EQUIVALENCE_NETLIST) $(REVC_RTL_FILES) $(REVC_DESIGN) $(EQUIVALENCE_INPUTS)
	@echo "equivalence: $(REVC_EQUIVALENCE_NETLIST) against rev C's RTL at $$(date +%T)"
	@$(call equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(REVC_RTL_FILES),$(REVC_EQUIVALENCE_NETLIST),$(REVC_EQUIVALENCE_DIR))

# The same proof on a copy of the netlist whose port 1 clock gate of lane 0's bank is held open,
# which must fail at that macro's clk1
REVC_OPEN_GATE := lanes[0].u_beam_lane.u_coef_bank.u_sram.u_port1_gate.u_cell
REVC_EQUIVALENCE_CASE_DIR := $(REVC_BUILD)/equivalence_cases

revc-equivalence-cases: $(REVC_EQUIVALENCE_NETLIST) $(REVC_RTL_FILES) $(REVC_DESIGN) $(EQUIVALENCE_INPUTS)
	@rm -rf $(REVC_EQUIVALENCE_CASE_DIR) && mkdir -p $(REVC_EQUIVALENCE_CASE_DIR)
	@perl -0pe '$$found += s/(\\\Q$(REVC_OPEN_GATE)\E +\((?:(?!\);).)*?\.GATE\()[^)]*\)/$${1}1\x27b1)/s; END { $$found or die "no GATE pin of $(REVC_OPEN_GATE)\n" }' \
		$(REVC_EQUIVALENCE_NETLIST) > $(REVC_EQUIVALENCE_CASE_DIR)/open_gate.v
	@echo "equivalence: $(REVC_OPEN_GATE) held open against rev C's RTL at $$(date +%T)"
	@if ( $(call equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(REVC_RTL_FILES),$(REVC_EQUIVALENCE_CASE_DIR)/open_gate.v,$(REVC_EQUIVALENCE_CASE_DIR)/run) ); then \
		echo "revc-equivalence-cases: the open gate was not caught"; exit 1; fi
	@$(call equivalence_refuted,$(REVC_EQUIVALENCE_CASE_DIR)/run) || { echo "revc-equivalence-cases: no not-equivalent verdict"; exit 1; }
	@$(call equivalence_points,$(REVC_EQUIVALENCE_CASE_DIR)/run) | grep -q -F 'lanes[0].u_beam_lane.u_coef_bank.u_sram.u_macro.clk1' \
		|| { echo "revc-equivalence-cases: the difference is not at the gated clk1"; exit 1; }
	@echo "revc-equivalence-cases: the open gate failed at lane 0's clk1"

# Rev A1's patched RTL with rev C's ID.REVISION, the reference for rev C's RTL
# Without the new value every ID read would differ. The copy is checked to differ from rev A1's in
# that one line.
REVC_REFERENCE_DIR := $(REVC_BUILD)/reference
REVC_REVISION := $(shell sed -n "s/^ *localparam \[7:0\] *REVISION = \(8'h[0-9A-Fa-f]*\);.*/\1/p" revc/rtl/control_regs.v)
REVC_REFERENCE_FILES = $(subst $(ECO_DIR)/reva1/src/rtl/,$(REVC_REFERENCE_DIR)/rtl/,$(call eco_rtl,reva1))

$(REVC_REFERENCE_DIR)/reference.sha: $(ECO_DIR)/reva1/src/design.json revc/rtl/control_regs.v stamp-always
	$(call stamp,$(wildcard $(ECO_DIR)/reva1/src/rtl/*.v) revc/rtl/control_regs.v,sed REVISION)

$(REVC_REFERENCE_DIR)/rtl/control_regs.v: $(REVC_REFERENCE_DIR)/reference.sha
	@echo "revc: rev A1's RTL with REVISION $(REVC_REVISION) at $$(date +%T)"
	@[ -n "$(REVC_REVISION)" ] || { echo "revc: no REVISION in revc/rtl/control_regs.v"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(ECO_DIR)/reva1/src/rtl/*.v $(@D)/
	@sed -i "s/^\( *localparam \[7:0\] *REVISION = \)8'h[0-9A-Fa-f]*;/\1$(REVC_REVISION);/" $@
	@diff -r $(ECO_DIR)/reva1/src/rtl $(@D) > $(@D).diff; \
	changed=$$(grep -c '^[<>]' $(@D).diff); \
	if [ $$changed -ne 2 ] || ! grep -q "^< *localparam \[7:0\] *REVISION = " $(@D).diff \
		|| ! grep -q "^> *localparam \[7:0\] *REVISION = $(REVC_REVISION);" $(@D).diff; then \
		cat $(@D).diff; echo "revc: the reference must differ from rev A1's RTL in its REVISION line alone"; exit 1; fi
	@grep '^[<>]' $(@D).diff

# Tie a netlist's macro clock pins low and remove what then drives nothing: $(call revc_tie_macro_clocks,NETLIST,ROLE)
# The port clock gates change only the macros' clock pins, which the testbench and the macro gate
# check cover, so both sides leave these pins out. Every other register, each data, address, select
# and write pin of the macros, and every output are compared. The revised side must lose exactly the
# 14 port gates and the 7 port 1 select registers, which feed nothing else, and the reference nothing.
REVC_PORT_LOSS_golden := 0 0
REVC_PORT_LOSS_revised := 14 7
revc_tie_macro_clocks = MACRO_CLOCKS_TOP=$(DESIGN_TOP) MACRO_CLOCKS_NETLIST=$(1) MACRO_CLOCKS_MACRO=sky130_sram_2kbyte_1rw1r_32x512_8 \
	MACRO_CLOCKS_GATES='\.u_port[01]_gate\.u_cell$$' MACRO_CLOCKS_REGISTERS='\.u_sram\.selected1\$$_' \
	MACRO_CLOCKS_EXPECT='$(REVC_PORT_LOSS_$(2))' MACRO_CLOCKS_LIBS='$(CELL_LIB) $(MACRO_LIB)' \
	yosys -q -c revc/scripts/tie_macro_clocks.tcl

# Prove rev C's RTL equal to the reference
REVC_REFERENCE_EQUIVALENCE_DIR := $(REVC_BUILD)/equivalence_reference

revc-equivalence-reference: $(REVC_REFERENCE_DIR)/rtl/control_regs.v $(REVC_RTL_FILES) revc/scripts/tie_macro_clocks.tcl $(RTL_EQUIVALENCE_INPUTS)
	@echo "equivalence: rev C's RTL against rev A1's with REVISION $(REVC_REVISION) at $$(date +%T)"
	@$(call rtl_equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(REVC_REFERENCE_FILES),$(REVC_RTL_FILES),$(REVC_REFERENCE_EQUIVALENCE_DIR),revc_tie_macro_clocks)

# The same proof against rev A1's unchanged RTL, which must fail at the ID read
# REVISION sits in bits 15 to 8 of the ID, so the difference must show at the read data there.
REVC_REFERENCE_CASE_DIR := $(REVC_BUILD)/equivalence_reference_case

revc-equivalence-reference-cases: $(ECO_DIR)/reva1/src/design.json $(REVC_RTL_FILES) revc/scripts/tie_macro_clocks.tcl $(RTL_EQUIVALENCE_INPUTS)
	@echo "equivalence: rev C's RTL against rev A1's unchanged RTL at $$(date +%T)"
	@if ( $(call rtl_equivalence_run,$(DESIGN_TOP),$(CELL_LIB) $(MACRO_LIB),$(call eco_rtl,reva1),$(REVC_RTL_FILES),$(REVC_REFERENCE_CASE_DIR),revc_tie_macro_clocks) ); then \
		echo "revc-equivalence-reference-cases: the old REVISION was not caught"; exit 1; fi
	@$(call equivalence_refuted,$(REVC_REFERENCE_CASE_DIR),reset) || { echo "revc-equivalence-reference-cases: no not-equivalent verdict"; exit 1; }
	@points=$$($(call equivalence_points,$(REVC_REFERENCE_CASE_DIR),reset)); echo "$$points" | sed 's/^/differs: /'; \
	echo "$$points" | grep -q -E '^(hrdata\[(8|9|1[0-5])\]|u_control_regs\.response_rdata\[(8|9|1[0-5])\](:data)?)$$' \
		|| { echo "revc-equivalence-reference-cases: the difference is not at the ID read data"; exit 1; }
	@echo "revc-equivalence-reference-cases: the old REVISION failed at the ID read"
