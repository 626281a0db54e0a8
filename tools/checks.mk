# Simulator commands of the project's own checks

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
