# Loksa-BF rev C: equivalence

REVC_EQUIVALENCE_DIR := $(REVC_BUILD)/equivalence
REVC_EQUIVALENCE_NETLIST ?= $(REVC_FLOW_BUILD)/final.v

.PHONY: revc-equivalence revc-equivalence-cases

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
