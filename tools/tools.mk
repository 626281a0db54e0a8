# Tool commands for synthesis and layout

# Threads and the processors they are pinned to
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
PNR_THREADS ?= 4
PNR_CPUS ?= 4-7

# Synthesis (gatesyn) and place and route (laypnr)
SYNTH ?= taskset -c $(SYNTH_CPUS) gatesyn
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit
SYNTH_SCRIPT ?= tools/synth.tcl

# Synthesize: $(call synth_run,TOP,NETLIST,REPORT_DIR,SDC,RTL_FILES)
synth_run = mkdir -p $(3) && $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }

# Run one layout stage script: $(call pnr_run,SCRIPT,BUILD_DIR,NETLIST,LOG)
pnr_run = mkdir -p $(2) && FLOW_BUILD=$(2) FLOW_NETLIST=$(3) FLOW_THREADS=$(PNR_THREADS) \
	REPORTS_DIR=$(2) RESULTS_DIR=$(2) $(PNR) $(1) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }
