# Tool commands for synthesis, layout and equivalence

# Threads and the processors they are pinned to
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
PNR_THREADS ?= 4
PNR_CPUS ?= 4-7
EQCHECK_THREADS ?= 4
EQCHECK_CPUS ?= 0-3

# Synthesis (gatesyn) and place and route (laypnr)
SYNTH ?= taskset -c $(SYNTH_CPUS) gatesyn
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit
SYNTH_SCRIPT ?= tools/synth.tcl

# Messages of a constraint that matches nothing or is dropped
SYNTH_SDC_UNMATCHED := \[SDC-002\].*(nothing is named|names nothing|is dropped|other direction)
PNR_SDC_UNMATCHED := \[WARNING STA-[0-9]+\].*(not found|does nothing|is left out|matched nothing)

# Fail a step whose log holds such a message: $(call sdc_log_check,LOG,PATTERN)
sdc_log_check = if grep -E '$(2)' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi

# Synthesize: $(call synth_run,TOP,NETLIST,REPORT_DIR,SDC,RTL_FILES)
synth_run = mkdir -p $(3) && $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }; \
	$(call sdc_log_check,$(3)/synth.log,$(SYNTH_SDC_UNMATCHED))

# Run one layout stage script: $(call pnr_run,SCRIPT,BUILD_DIR,NETLIST,LOG)
pnr_run = mkdir -p $(2) && FLOW_BUILD=$(2) FLOW_NETLIST=$(3) FLOW_THREADS=$(PNR_THREADS) \
	REPORTS_DIR=$(2) RESULTS_DIR=$(2) $(PNR) $(1) > $(4) 2>&1 \
	|| { grep -E ': (check|failed)' $(4); tail -20 $(4); exit 1; }; \
	grep -E '^[a-z_]+: (check|known open item|all checks)' $(4) || true; \
	$(call sdc_log_check,$(4),$(PNR_SDC_UNMATCHED))

# Run one layout stage script and return its status, for a step that may try again:
# $(call pnr_try,SCRIPT,BUILD_DIR,NETLIST,LOG)
pnr_try = mkdir -p $(2) && FLOW_BUILD=$(2) FLOW_NETLIST=$(3) FLOW_THREADS=$(PNR_THREADS) \
	REPORTS_DIR=$(2) RESULTS_DIR=$(2) $(PNR) $(1) > $(4) 2>&1

# Run one timing script on given CPUs with two threads, its status returned:
# $(call pnr_on,CPUS,SCRIPT,LOG)
pnr_on = FLOW_THREADS=2 taskset -c $(1) laypnr -exit $(2) > $(3) 2>&1

# Equivalence of the placed netlist with the RTL (eqcheck)
# The checker refuses inputs through a symbolic link or in its working folder, so it runs in the
# real path of its folder with the inputs one folder below. The scan outputs are taken off both
# sides, since the RTL ties them low until the chains are stitched. A spare flop whose D is still
# tied has no partner in the RTL and feeds only scan data, so the copy of the netlist drives its
# output low. A spare that a change has taken keeps its flop.
EQCHECK ?= taskset -c $(EQCHECK_CPUS) eqcheck
EQCHECK_JOB := tools/eqcheck_job.yaml
EQUIVALENCE_DIR ?= build/eqcheck
EQUIVALENCE_INPUTS := $(EQCHECK_JOB) tools/tools.mk
EQUIVALENCE_COMMAND = $(EQCHECK) $(EQCHECK_THREADS)
EQCHECK_REF = taskset -c $(EQCHECK_CPUS) gatesyn ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
	--remove-port scan_out --findings $(4).findings -o $(4) $(3)

# Prove: $(call equivalence_run,TOP,LIBS,RTL_FILES,NETLIST,DIR)
equivalence_run = rm -rf $(5) && mkdir -p $(5)/in && \
	$(call EQCHECK_REF,$(1),$(2),$(3),$(5)/in/reference.v) > $(5)/reference.log 2>&1 \
	|| { tail -20 $(5)/reference.log; exit 1; }; \
	sed -e '/^module $(1) (/,/);/{/^ *scan_out,$$/d;}' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	$(4) | perl -0pe 's/\n *sky130_fd_sc_hd__sdfrtp_\d+ spare_c\d+_flop_\d+ \((?=(?:(?!\);).)*\.D\(spare_c\d+_low\))(?:(?!\);).)*?\.Q\(([^)]*)\)(?:(?!\);).)*\);/\n assign $$1 = 1\x27b0;/gs' \
	> $(5)/in/netlist.v && \
	if grep -q 'output.*scan_out' $(5)/in/netlist.v; then echo "eqcheck: scan_out is still a port"; exit 1; fi; \
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|g' \
	-e "s|@LIBS@|$(foreach lib,$(2),'$(abspath $(lib))',)|" -e "s|,\]|]|" $(EQCHECK_JOB) > $(5)/job.yaml && \
	cd $$(realpath $(5)) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; }; \
	grep -E 'Verdict' eqcheck.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 eqcheck.log; exit 1; fi

# Simulation of the testbench (Poppy, four-state)
SIM_THREADS ?= 1
SIM ?= poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module loksa_bf

# Run one test: $(call sim_run,TEST,OPTIONS,LOG)
sim_run = $(SIM) -f tb/files.f --top loksa_bf_tb --seed 1 $(2) +test=$(1) +period_ns=11.764 > $(3) 2>&1

# Run one test from a file list at a clock period: $(call sim_list_run,TEST,OPTIONS,LOG,FILE_LIST,PERIOD_NS)
sim_list_run = $(SIM) -f $(4) --top loksa_bf_tb --seed 1 $(2) +test=$(1) +period_ns=$(5) > $(3) 2>&1

# Equivalence of two RTL versions of one module, register by register (eqcheck)
# The golden RTL is read into a reference netlist and the revised RTL is synthesized with its
# registers kept, and the module's clk is its only clock.
EQCHECK_UNIT_JOB := tools/eqcheck_unit.yaml
EQCHECK_UNIT_REF = taskset -c $(EQCHECK_CPUS) gatesyn ref --top $(1) --lib $(2) --findings $(4).findings -o $(4) $(3)
EQCHECK_UNIT_SYNTH = taskset -c $(EQCHECK_CPUS) gatesyn --top $(1) --lib $(2) --threads $(EQCHECK_THREADS) \
	--registers keep --same-polarity -o $(4) $(3)

# Prove: $(call unit_equivalence_run,MODULE,LIB,GOLDEN_RTL,REVISED_RTL,DIR)
unit_equivalence_run = rm -rf $(5) && mkdir -p $(5)/in && \
	$(call EQCHECK_UNIT_REF,$(1),$(2),$(3),$(5)/in/golden.v) > $(5)/golden.log 2>&1 || { tail -20 $(5)/golden.log; exit 1; }; \
	$(call EQCHECK_UNIT_SYNTH,$(1),$(2),$(4),$(5)/in/revised.v) > $(5)/revised.log 2>&1 || { tail -20 $(5)/revised.log; exit 1; }; \
	sed -e "s|@TOP@|$(1)|g" -e 's|@THREADS@|$(EQCHECK_THREADS)|g' -e "s|@LIBS@|'$(abspath $(2))'|" $(EQCHECK_UNIT_JOB) > $(5)/job.yaml && \
	cd $$(realpath $(5)) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; }; \
	grep -E 'Verdict' eqcheck.log; echo "eqcheck: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

# The router's extraction of rev B at ss under each of its versions and options, against the
# SPEF of a sign-off run of rev B (PARASITICS_SIGNOFF_revb): median capacitance of the nets and
# the flag path's slack under sign-off's constraints.
ROUTER_OPTIONS := main f48ff27f e6c046fa 164eeb49 79f63564 context no_coupling
ROUTER_OPTIONS_DIR = $(PARASITICS_DIR)/router_options
.PHONY: router-extraction-options
router-extraction-options: tools/router_extraction.tcl scripts/path_slacks.tcl scripts/spef_compare.py
	@rm -rf $(ROUTER_OPTIONS_DIR) && mkdir -p $(ROUTER_OPTIONS_DIR)
	@spef=$(PARASITICS_SIGNOFF_revb)/parasitics/ss_100C_1v60.spef; \
	[ -s $$spef ] || { echo "router-extraction-options: $$spef is missing: run make signoff first"; exit 1; }; \
	for option in $(ROUTER_OPTIONS); do \
		out=$(ROUTER_OPTIONS_DIR)/$$option; \
		ROUTER_OPTION=$$option ROUTER_SPEF=$$out.spef VIEWS_DIR=$(ROUTER_OPTIONS_DIR) FLOW_BUILD=$(VIEWS_REVB_LAYOUT) \
		FLOW_THREADS=$(PNR_THREADS) $(PNR) tools/router_extraction.tcl > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
		SLACKS_LAYOUT=$(VIEWS_REVB_LAYOUT) SLACKS_SPEF=$$out.spef SLACKS_OUT=$$out SLACKS_SDC=$(FLOW_SDC) \
		$(call pnr_on,$(PNR_CPUS),scripts/path_slacks.tcl,$$out.slacks.log) || { tail -5 $$out.slacks.log; exit 1; }; \
		slack=$$(grep -E 'slack \((MET|VIOLATED)\)' $$out\_flag.rpt | awk '{print $$1}'); \
		ratio=$$($(PYTHON_EXE) scripts/spef_compare.py groups --def $(VIEWS_REVB_LAYOUT)/final.def --first $$spef \
			--second $$out.spef | awk '$$1 == "the" {print $$6, $$7, $$8}'); \
		echo "router-extraction-options: $$option: flag path $$slack ns; capacitance against sign-off's, median, nets < 20 um, nets >= 100 um: $$ratio"; \
	done
