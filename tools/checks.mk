# Simulator and equivalence commands of the project's own checks

# Runs and their file lists go here, one thread each
CHECKS_DIR ?= build/checks
CHECK_SIM_THREADS ?= 1
CHECK_SIM ?= poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS)
CHECK_PERIOD_NS ?= 11.764

# Simulation models of the SRAM, the clock gate and the tie cell, and the kit's cell models for a netlist
CHECK_SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_GATE_MODEL := tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_fd_sc_hd__conb_1.v
CHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_CELL_DEFINES := -D FUNCTIONAL -D UNIT_DELAY=

# Four-state check of the control outputs after reset
# It runs on the RTL unless XCHECK_NETLIST names a netlist, which then replaces the RTL and the
# clock gate model and takes the kit's cell models, without delays.
XCHECK_BENCH := tests/xcheck_tb.sv
XCHECK_NETLIST ?=
XCHECK_DESIGN ?= $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL),$(RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_GATE_MODEL))
XCHECK_DEFINES ?= $(if $(XCHECK_NETLIST),$(CHECK_CELL_DEFINES))
XCHECK_OPTIONS ?=

# Latency of the last channel read to the east port, on the RTL alone
LATENCY_BENCH := tests/latency_tb.sv
LATENCY_DESIGN ?= $(RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_GATE_MODEL)
LATENCY_OPTIONS ?=

# Run one bench and judge it: $(call check_sim_run,NAME,TOP,FILES,DEFINES,OPTIONS,PASS_LINE,PREFIX)
# Progress lines (those that begin with PREFIX) are shown as the run goes, and the simulator's own
# errors, such as failed assertions, are counted after it. The verdict is the bench's last PASS or
# FAIL line, because the simulator may print a summary of its warnings behind it.
check_sim_run = set -o pipefail; mkdir -p $(CHECKS_DIR) && printf '%s\n' $(3) > $(CHECKS_DIR)/$(1).f && \
	$(CHECK_SIM) -f $(CHECKS_DIR)/$(1).f $(4) --top $(2) --seed 1 $(5) +period_ns=$(CHECK_PERIOD_NS) 2>&1 \
	| tee $(CHECKS_DIR)/$(1).log | grep --line-buffered -E '^($(7)|FIGURE|$(firstword $(6)))'; status=$$?; \
	errors=$$(grep -c '^ERROR' $(CHECKS_DIR)/$(1).log); \
	if [ $$errors -gt 0 ]; then echo "$(1): $$errors simulator errors, the first: $$(grep -m1 '^ERROR' $(CHECKS_DIR)/$(1).log)"; fi; \
	if [ $$status -ne 0 ] || [ $$errors -gt 0 ] || [ "$$(grep -E '^$(firstword $(6)) (PASS|FAIL)$$' $(CHECKS_DIR)/$(1).log | tail -1)" != "$(6)" ]; then \
	echo "$(1): failed (exit $$status), log in $(CHECKS_DIR)/$(1).log"; exit 1; fi

# Four-state check: $(call xcheck_run,NAME,OPTIONS)
xcheck_run = $(call check_sim_run,$(1),xcheck_tb,$(XCHECK_DESIGN) $(XCHECK_BENCH),$(XCHECK_DEFINES),$(2),XCHECK PASS,xcheck:)

# Latency check: $(call latency_run,NAME,OPTIONS)
latency_run = $(call check_sim_run,$(1),latency_tb,$(LATENCY_DESIGN) $(LATENCY_BENCH),,$(2),LATENCY PASS,latency:)

# Equivalence of two RTL versions of the whole design (eqcheck)
# The golden RTL is read into a reference netlist and the revised RTL is synthesized with every
# register kept. PREPARE, where given, names a function $(call PREPARE,NETLIST,ROLE) that returns
# a command with its environment, which runs on the checker's CPUs and edits the netlist in place,
# ROLE being golden or revised. Two proofs follow on the same inputs, and both must pass: one
# register by register, and one from the reset with the registers free. For a difference that
# shows only after a long run, such as a register read through the clock crossing, the first ends
# INCONCLUSIVE or with a run from an unreset power-up, depending on its threads, and the second
# finds the run from the reset.
RTL_EQUIVALENCE_SYNTH := tools/synth_keep.tcl
RTL_EQUIVALENCE_JOBS := registers:tools/eqcheck_rtl.yaml reset:tools/eqcheck_rtl_reset.yaml
RTL_EQUIVALENCE_INPUTS := $(RTL_EQUIVALENCE_SYNTH) tools/eqcheck_rtl.yaml tools/eqcheck_rtl_reset.yaml tools/checks.mk
RTL_EQUIVALENCE_REF = taskset -c $(EQCHECK_CPUS) gatesyn ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
	--findings $(4).findings -o $(4) $(3)
RTL_EQUIVALENCE_REVISED = taskset -c $(EQCHECK_CPUS) gatesyn $(RTL_EQUIVALENCE_SYNTH) $(1) $(4) $(EQCHECK_THREADS) '$(2)' $(3)

# Log of a proof: $(call equivalence_log,DIR) for one run, $(call equivalence_log,DIR,PROOF) for
# registers or reset of rtl_equivalence_run
equivalence_log = $(1)/eqcheck$(if $(2),_$(2)).log

# True where a proof ended NOT-EQUIVALENT: $(call equivalence_refuted,DIR[,PROOF])
equivalence_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(call equivalence_log,$(1),$(2))

# The points that a proof found to differ, one a line: $(call equivalence_points,DIR[,PROOF])
equivalence_points = sed -n -e 's/.*Found difference for PO: \([^ ]*\).*/\1/p' \
	-e 's/.*diagnosis: points that differ[^:]*: //p' $(call equivalence_log,$(1),$(2)) | sed 's/, /\n/g; s/ and [0-9]* more$$//'

# Prove: $(call rtl_equivalence_run,TOP,LIBS,GOLDEN_RTL,REVISED_RTL,DIR,PREPARE)
rtl_equivalence_run = rm -rf $(5) && mkdir -p $(5)/in && \
	$(call RTL_EQUIVALENCE_REF,$(1),$(2),$(3),$(5)/in/golden.v) > $(5)/golden.log 2>&1 || { tail -20 $(5)/golden.log; exit 1; }; \
	$(call RTL_EQUIVALENCE_REVISED,$(1),$(2),$(4),$(5)/in/revised.v) > $(5)/revised.log 2>&1 || { tail -20 $(5)/revised.log; exit 1; }; \
	$(if $(6),$(foreach role,golden revised,taskset -c $(EQCHECK_CPUS) env $(call $(6),$(5)/in/$(role).v,$(role)) \
		> $(5)/prepare_$(role).log 2>&1 \
		|| { tail -20 $(5)/prepare_$(role).log; exit 1; }; sed -n 's/^[a-z_]*: /$(role): /p' $(5)/prepare_$(role).log;)) \
	for job in $(RTL_EQUIVALENCE_JOBS); do \
		sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|g' -e "s|@LIBS@|$(foreach lib,$(2),'$(abspath $(lib))',)|" \
		-e "s|,\]|]|" $${job\#*:} > $(5)/$${job%%:*}.yaml || exit 1; done; \
	cd $$(realpath $(5)) && failed=0; \
	for proof in $(foreach job,$(RTL_EQUIVALENCE_JOBS),$(firstword $(subst :, ,$(job)))); do \
		start=$$(date +%s); $(EQCHECK) --config $$proof.yaml > eqcheck_$$proof.log 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck_$$proof.log; echo "eqcheck: $$proof exit $$status after $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ] && ! python3 -c 'import json, sys; sys.exit(json.load(open("eqcheck_registers.json"))["registers"]["unpaired"] != [0, 0])'; then \
		echo "eqcheck: the proof register by register left registers unpaired"; failed=1; fi; \
	[ $$failed -eq 0 ]
