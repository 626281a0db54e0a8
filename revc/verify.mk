# Loksa-BF rev C: testbench checks

.PHONY: revc-check-gates revc-check-gates-cases

# Clock gate checks bound into rev C's design, and their file list
REVC_GATE_CHECKS := tests/revc_macro_gate_check.sv tests/revc_lane_gate_check.sv
REVC_GATE_DIR := $(CHECKS_DIR)/revc_gates
REVC_GATE_FILE_LIST := $(REVC_GATE_DIR)/files.f
REVC_GATE_RUNS := backpressure resets_random2 workload

# Every check of the gates must have judged something, or the run proves nothing
REVC_GATE_CHECK_NAMES := macro_gate macro_gate_cells lane_gate lane_gate_cells
revc_gates_judged = for check in $(REVC_GATE_CHECK_NAMES); do \
	grep -q -E "^check $$check passed [1-9][0-9]* failed 0$$" $(1) || { echo "$(2): check $$check did not pass or never ran, log in $(1)"; exit 1; }; done

$(REVC_GATE_FILE_LIST): $(REVC_FILE_LIST) revc/verify.mk
	@mkdir -p $(@D)
	@{ cat $(REVC_FILE_LIST); printf '%s\n' $(REVC_GATE_CHECKS); } > $@

# Macro port gates and lane gates on rev C's RTL, in a few runs of the testbench
# The testbench has no scan shift run, so the scan_en term of the macro gates is not exercised.
revc-check-gates: $(REVC_RTL_FILES) $(REVC_GATE_FILE_LIST) $(REVC_BENCH) $(REVC_GATE_CHECKS) $(wildcard tb/models/*.v)
	@for run in $(REVC_GATE_RUNS); do \
		echo "revc-check-gates: $$run at $$(date +%T)"; \
		test=$$run; options=""; \
		if [ "$${test#resets_random}" != "$$test" ]; then options="$(call SIM_RANDOM_START,$${test#resets_random})"; test=resets; fi; \
		log=$(REVC_GATE_DIR)/$$run.log; \
		$(call sim_list_run,$$test,$$options,$$log,$(REVC_GATE_FILE_LIST),11.764); status=$$?; \
		grep -E '^check (macro|lane)_gate ' $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
			grep -m5 '^ERROR' $$log; echo "revc-check-gates: $$run failed, log in $$log"; exit 1; fi; \
		$(call revc_gates_judged,$$log,revc-check-gates); \
	done
	@echo "revc-check-gates: $(words $(REVC_GATE_RUNS)) runs passed"

# The gate checks on wrong copies of rev C's RTL, each of which must fail its named check
# The unchanged RTL runs first and must pass, so that a broken copy is never taken for a catch. A
# port 0 gate left open and a lane gate left open change no port, so the testbench alone passes them.
REVC_GATE_CASES := none:BENCH revc_gate_turn_bank2_port0_open:macro_gate revc_gate_turn_bank1_port1_shut:macro_gate \
	revc_gate_lane_open:lane_gate
REVC_GATE_CASE_DIR := $(CHECKS_DIR)/revc_gate_cases

revc-check-gates-cases: $(REVC_RTL_FILES) $(REVC_FILE_LIST) $(REVC_BENCH) $(REVC_GATE_CHECKS) $(wildcard tb/models/*.v) \
		$(wildcard tests/cases/revc_gate_*.patch)
	@for entry in $(REVC_GATE_CASES); do \
		name=$${entry%%:*}; check=$${entry#*:}; copy=$(REVC_GATE_CASE_DIR)/$$name; \
		echo "revc-check-gates-cases: $$name at $$(date +%T)"; \
		rm -rf $$copy; mkdir -p $$copy/revc; cp -r revc/rtl $$copy/revc/; \
		if [ $$name != none ]; then patch -s -p1 --no-backup-if-mismatch -d $$copy < tests/cases/$$name.patch || exit 1; fi; \
		{ sed "s|^revc/rtl/|$$copy/revc/rtl/|" $(REVC_FILE_LIST); printf '%s\n' $(REVC_GATE_CHECKS); } > $$copy/files.f; \
		$(CHECK_SIM) -f $$copy/files.f --top loksa_bf_tb --seed 1 +test=backpressure +period_ns=$(CHECK_PERIOD_NS) \
			> $$copy/run.log 2>&1; status=$$?; \
		if [ $$name = none ]; then \
			[ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$copy/run.log \
			|| { echo "revc-check-gates-cases: the unchanged RTL failed, log in $$copy/run.log"; exit 1; }; \
			$(call revc_gates_judged,$$copy/run.log,revc-check-gates-cases); \
		else \
			grep -E "^check $$check passed [0-9]+ failed [1-9]" $$copy/run.log && grep -q '^BENCH FAIL' $$copy/run.log \
			|| { echo "revc-check-gates-cases: $$name did not fail $$check, log in $$copy/run.log"; exit 1; }; \
		fi; \
	done
	@echo "revc-check-gates-cases: the unchanged RTL passed and every wrong design failed its check"
