# Loksa-BF functional ECOs on patched copies of rev A

# Stages and their patches, applied in this order to a copy of rev A
ECO_DIR := build/eco
ECO_STAGES := reva1 flag revb
ECO_PATCHES_reva1 := eco/zone.patch
ECO_PATCHES_flag := eco/zone.patch eco/flag.patch
ECO_PATCHES_revb := eco/zone.patch eco/flag.patch eco/rounding.patch
ECO_SOURCES := $(sort $(RTL_FILES) $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v)) design.json

# RTL files of a stage's copy, read when its recipe runs
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/$(1)/src/design.json"))["files"]))')

.PHONY: eco-sources eco-synth eco-bench $(addprefix eco-bench-,$(ECO_STAGES))

# $(call eco_stage,STAGE): patched sources, synthesis and bench of one stage
define eco_stage
$(ECO_DIR)/$(1)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES_$(1)) eco/relocate_design.py stamp-always
	$$(call stamp,$$^,patch -p1)

$(ECO_DIR)/$(1)/src/design.json: $(ECO_DIR)/$(1)/src.sha
	@echo "eco: sources of $(1) at $$$$(date +%T)"
	@rm -rf $(ECO_DIR)/$(1)/src
	@mkdir -p $(ECO_DIR)/$(1)/src
	@cp -r rtl tb design.json $(ECO_DIR)/$(1)/src/
	@for patch in $(ECO_PATCHES_$(1)); do echo "eco: $(1): $$$$patch"; \
		patch -s -p1 --no-backup-if-mismatch -r - -d $(ECO_DIR)/$(1)/src < $$$$patch || exit 1; done
	@python3 eco/relocate_design.py $(ECO_DIR)/$(1)/src

$(ECO_DIR)/$(1)/synth/synth.sha: $(ECO_DIR)/$(1)/src.sha $(ECO_DIR)/$(1)/src/design.json $(SYNTH_SCRIPT) $(FLOW_SDC) tools/tools.mk stamp-always
	$$(call stamp,$$^,$$(SYNTH) $$(SYNTH_THREADS))

$(ECO_DIR)/$(1)/synth/$(DESIGN_TOP).v: $(ECO_DIR)/$(1)/synth/synth.sha
	@echo "synthesis: $(DESIGN_TOP) of $(1) at $$$$(date +%T)"
	@$$(call synth_run,$(DESIGN_TOP),$$@,$(ECO_DIR)/$(1)/synth/reports,$(FLOW_SDC),$$(call eco_rtl,$(1)))
	@grep -E 'FLOW-040' $(ECO_DIR)/$(1)/synth/reports/synth.log || true

eco-bench-$(1): $(ECO_DIR)/$(1)/src/design.json
	signoff run signoff/loksa_bf_$(1).toml --only design,bench --out build/signoff/eco_$(1)_bench
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

eco-sources: $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage)/src/design.json)

# Cell counts of every stage against rev A
eco-synth: $(NETLIST) $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage)/synth/$(DESIGN_TOP).v)
	@base=$$(awk '/ cells$$/ {print $$1; exit}' $(SYNTH_DIR)/reports/cells.rpt); echo "eco: rev A $$base cells"; \
	for stage in $(ECO_STAGES); do \
		count=$$(awk '/ cells$$/ {print $$1; exit}' $(ECO_DIR)/$$stage/synth/reports/cells.rpt); \
		echo "eco: $$stage $$count cells, $$((count - base)) against rev A"; done

eco-bench: $(addprefix eco-bench-,$(ECO_STAGES))

# Unit bench of rev B's rounding cells against the rule, on the kit's cell models
# Each wrong design under ECO_ROUND_CASES is applied to a copy of the cells and must fail it.
ECO_ROUND_RTL := $(ECO_DIR)/revb/src/rtl/east_round.v
ECO_ROUND_BENCH := tests/eco_round_tb.sv
ECO_ROUND_CASES := tests/cases/eco_rounding_half_up.patch tests/cases/eco_round_edge_sign.patch
ECO_ROUND_CASE_DIR := $(CHECKS_DIR)/eco_round_cases

.PHONY: eco-round eco-round-cases

eco-round: $(ECO_DIR)/revb/src/design.json $(ECO_ROUND_BENCH)
	@echo "eco-round: rounding cells of rev B against the rule at $$(date +%T)"
	@$(call check_sim_run,eco_round,eco_round_tb,$(CHECK_CELL_MODELS) $(ECO_ROUND_RTL) $(ECO_ROUND_BENCH),$(CHECK_CELL_DEFINES),,ROUND PASS,round:)

eco-round-cases: $(ECO_DIR)/revb/src/design.json $(ECO_ROUND_BENCH) $(ECO_ROUND_CASES)
	@for case in $(ECO_ROUND_CASES); do \
		name=$$(basename $$case .patch); copy=$(ECO_ROUND_CASE_DIR)/$$name; \
		echo "eco-round-cases: $$name at $$(date +%T)"; \
		rm -rf $$copy; mkdir -p $$copy/rtl; cp $(ECO_ROUND_RTL) $$copy/rtl/; \
		patch -s -p1 --no-backup-if-mismatch -d $$copy < $$case || exit 1; \
		$(MAKE) --no-print-directory eco-round-case ECO_ROUND_CASE=$$name ECO_ROUND_CASE_RTL=$$copy/rtl/east_round.v || exit 1; \
	done
	@echo "eco-round-cases: every wrong design failed the unit bench"

# One wrong design, whose run must end in ROUND FAIL
eco-round-case:
	@$(call check_sim_run,eco_round_$(ECO_ROUND_CASE),eco_round_tb,$(CHECK_CELL_MODELS) $(ECO_ROUND_CASE_RTL) $(ECO_ROUND_BENCH),$(CHECK_CELL_DEFINES),,ROUND FAIL,round:)
