# Loksa-BF-100 latency checks and release 1.2 checks

G100_CHECKS_DIR ?= $(G100_BUILD)/checks
G100_LATENCY_NETLIST ?= $(G100_FLOW_BUILD)/final.v
G100_LATENCY_NETLIST_DIR = $(G100_CHECKS_DIR)/latency_netlist
G100_LATENCY_CASE_DIR = $(G100_CHECKS_DIR)/latency_cases
G100_LATENCY_CASE := tests/cases/g100_extra_stage.patch
G100_LATENCY_BOUND := 11
G100_FIRST_LATENCY_TESTS ?= workload
RELEASE_LAYOUT_RECORD := runs/release-1.2-layout.sha256
RELEASE_LAYOUT_FILES ?= $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
ECO_PATCH_CHECK_DIR ?= $(CHECKS_DIR)/eco_patches

.PHONY: g100-check-latency g100-check-latency-netlist g100-check-latency-cases g100-check-first-latency \
	check-release-layout check-eco-patches

# Latency of the grade's RTL at its own period
g100-check-latency: CHECKS_DIR = $(G100_CHECKS_DIR)
g100-check-latency: CHECK_PERIOD_NS = $(G100_PERIOD_NS)
g100-check-latency: LATENCY_DESIGN = $(G100_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_GATE_MODEL)
g100-check-latency: $(G100_RTL_FILES) $(LATENCY_BENCH)
	@echo "g100-check-latency: workload on the grade's RTL at $(CHECK_PERIOD_NS) ns at $$(date +%T)"
	@( $(call latency_run,latency,$(LATENCY_OPTIONS)) ) || { echo "g100-check-latency: FAIL"; exit 1; }
	@echo "g100-check-latency: PASS"

# Top for a netlist under the bench
# The bench sets the LANES parameter and reads the sequencer's read registers and the banks'
# port 1 enables by their RTL paths. The netlist is flat and has no parameter, so it runs
# renamed inside this top, which carries the RTL's name and parameter and takes those signals
# from the flat register nets and from the macros' csb1 pins.
define G100_LATENCY_TOP
// Netlist under the RTL's name
module loksa_bf #(
  parameter LANES = 3
) (
  input         clk,
  input         rst_n,
  input         west_tvalid,
  output        west_tready,
  input  [31:0] west_tdata,
  input  [14:0] west_tuser,
  input         west_tlast,
  output        east_tvalid,
  input         east_tready,
  output [31:0] east_tdata,
  output [11:0] east_tuser,
  output        east_tlast,
  input         hclk,
  input         hresetn,
  input         hsel,
  input         hready,
  input         hwrite,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  output        hreadyout,
  output        hresp,
  output [31:0] hrdata,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  loksa_bf_netlist netlist (.*);

  // Sequencer read registers
  if (1) begin : u_beam_sequencer
    wire       read_valid = netlist.\u_beam_sequencer.read_valid ;
    wire       read_last = netlist.\u_beam_sequencer.read_last ;
    wire [3:0] step_beam = {netlist.\u_beam_sequencer.step_beam[3] , netlist.\u_beam_sequencer.step_beam[2] ,
                            netlist.\u_beam_sequencer.step_beam[1] , netlist.\u_beam_sequencer.step_beam[0] };
    wire [5:0] step_bin = {netlist.\u_beam_sequencer.step_bin[5] , netlist.\u_beam_sequencer.step_bin[4] ,
                           netlist.\u_beam_sequencer.step_bin[3] , netlist.\u_beam_sequencer.step_bin[2] ,
                           netlist.\u_beam_sequencer.step_bin[1] , netlist.\u_beam_sequencer.step_bin[0] };
    wire       step_window_last = netlist.\u_beam_sequencer.step_window_last ;
  end

  // Port 1 enables of the corner-turn banks
  if (1) begin : u_turn_buffer
    wire [3:0] chip_select = {netlist.\u_turn_buffer.g_bank[3].u_sram.u_macro .csb1,
                              netlist.\u_turn_buffer.g_bank[2].u_sram.u_macro .csb1,
                              netlist.\u_turn_buffer.g_bank[1].u_sram.u_macro .csb1,
                              netlist.\u_turn_buffer.g_bank[0].u_sram.u_macro .csb1};
    for (genvar bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire reader_selected = !chip_select[bank];
    end
  end

endmodule
endef

# Latency of a netlist of the grade, with the kit's cell models
g100-check-latency-netlist: CHECKS_DIR = $(G100_CHECKS_DIR)
g100-check-latency-netlist: CHECK_PERIOD_NS = $(G100_PERIOD_NS)
g100-check-latency-netlist: export G100_LATENCY_TOP_TEXT = $(G100_LATENCY_TOP)
g100-check-latency-netlist: $(LATENCY_BENCH) $(CHECK_SRAM_MODEL)
	@echo "g100-check-latency-netlist: workload on $(G100_LATENCY_NETLIST) at $(CHECK_PERIOD_NS) ns at $$(date +%T)"
	@test -f $(G100_LATENCY_NETLIST) || { echo "g100-check-latency-netlist: $(G100_LATENCY_NETLIST) is missing"; \
		echo "g100-check-latency-netlist: FAIL"; exit 1; }
	@mkdir -p $(G100_LATENCY_NETLIST_DIR)
	@sed 's/^module loksa_bf (/module loksa_bf_netlist (/' $(G100_LATENCY_NETLIST) > $(G100_LATENCY_NETLIST_DIR)/netlist.v
	@test $$(grep -c '^module loksa_bf_netlist (' $(G100_LATENCY_NETLIST_DIR)/netlist.v) -eq 1 \
		|| { echo "g100-check-latency-netlist: no module loksa_bf in $(G100_LATENCY_NETLIST)"; echo "g100-check-latency-netlist: FAIL"; exit 1; }
	@printf '%s\n' "$$G100_LATENCY_TOP_TEXT" > $(G100_LATENCY_NETLIST_DIR)/top.v
	@( $(call check_sim_run,latency_netlist,latency_tb,$(G100_LATENCY_NETLIST_DIR)/netlist.v $(G100_LATENCY_NETLIST_DIR)/top.v \
		$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) $(LATENCY_BENCH),$(CHECK_CELL_DEFINES),$(LATENCY_OPTIONS),LATENCY PASS,latency:) ) \
		|| { echo "g100-check-latency-netlist: FAIL"; exit 1; }
	@echo "g100-check-latency-netlist: PASS"

# Latency and first-output latency checks against a grade with one stage too many
# An unchanged copy of the grade's RTL runs first and must pass both, so that a broken copy is
# never taken for a catch. The wrong copy also trips the top's own latency assertion, whose
# errors are counted but not judged here.
g100-check-latency-cases: $(G100_RTL_FILES) $(LATENCY_BENCH) $(G100_LATENCY_CASE) scripts/first_latency.py tb/files.f \
		tb/loksa_bf_model.sv tb/loksa_bf_tb.sv $(wildcard tb/models/*.v)
	@$(MAKE) -s --no-print-directory $(SIM_DIR)/workload.passed || { echo "g100-check-latency-cases: rev A's workload run failed"; \
		echo "g100-check-latency-cases: FAIL"; exit 1; }
	@for name in none $(basename $(notdir $(G100_LATENCY_CASE))); do \
		copy=$(G100_LATENCY_CASE_DIR)/$$name; \
		echo "g100-check-latency-cases: $$name at $$(date +%T)"; \
		rm -rf $$copy; mkdir -p $$copy; cp --parents $(G100_RTL_FILES) $$copy/; \
		if [ $$name != none ]; then patch -s -p1 --no-backup-if-mismatch -d $$copy < $(G100_LATENCY_CASE) \
			|| { echo "g100-check-latency-cases: $(G100_LATENCY_CASE) does not apply"; echo "g100-check-latency-cases: FAIL"; exit 1; }; fi; \
		printf '%s\n' $(addprefix $$copy/,$(G100_RTL_FILES)) $(CHECK_SRAM_MODEL) $(CHECK_GATE_MODEL) $(LATENCY_BENCH) > $$copy/latency.f; \
		{ printf '%s\n' $(addprefix $$copy/,$(G100_RTL_FILES)); grep -v '^rtl/' tb/files.f; } > $$copy/bench.f; \
		echo "g100-check-latency-cases: $$name, latency bench"; \
		$(CHECK_SIM) -f $$copy/latency.f --top latency_tb --seed 1 $(LATENCY_OPTIONS) +period_ns=$(G100_PERIOD_NS) > $$copy/latency.log 2>&1; \
		worst=$$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$$/\1/p' $$copy/latency.log | tail -1); \
		verdict=$$(grep -E '^LATENCY (PASS|FAIL)$$' $$copy/latency.log | tail -1); \
		errors=$$(grep -c '^ERROR' $$copy/latency.log); \
		echo "g100-check-latency-cases: $$name, worst latency $${worst:-none} cycles, $${verdict:-no verdict}, $$errors simulator errors"; \
		if [ $$name = none ]; then \
			[ "$$verdict" = "LATENCY PASS" ] && [ $$errors -eq 0 ] || { echo "g100-check-latency-cases: the unchanged RTL failed, log in $$copy/latency.log"; \
				echo "g100-check-latency-cases: FAIL"; exit 1; }; \
		else \
			[ "$$verdict" = "LATENCY FAIL" ] && [ -n "$$worst" ] && [ $$worst -gt $(G100_LATENCY_BOUND) ] \
			|| { echo "g100-check-latency-cases: $$name was not caught above $(G100_LATENCY_BOUND) cycles, log in $$copy/latency.log"; \
				echo "g100-check-latency-cases: FAIL"; exit 1; }; \
		fi; \
		echo "g100-check-latency-cases: $$name, workload run of the testbench and first-output latency"; \
		$(CHECK_SIM) -f $$copy/bench.f --top loksa_bf_tb --seed 1 +test=workload +period_ns=$(G100_PERIOD_NS) > $$copy/workload.log 2>&1; \
		python3 scripts/first_latency.py $(SIM_DIR)/workload.log $$copy/workload.log > $$copy/first_latency.log 2>&1; status=$$?; \
		grep -E '^first-latency: (run |window [0-9]+: rev A|no )' $$copy/first_latency.log; \
		if [ $$name = none ]; then \
			[ $$status -eq 0 ] || { echo "g100-check-latency-cases: the unchanged RTL failed, log in $$copy/first_latency.log"; \
				echo "g100-check-latency-cases: FAIL"; exit 1; }; \
		else \
			[ $$status -ne 0 ] && grep -q '^first-latency: window [0-9]*: .*, different$$' $$copy/first_latency.log \
			|| { echo "g100-check-latency-cases: $$name kept rev A's first-output latency, log in $$copy/first_latency.log"; \
				echo "g100-check-latency-cases: FAIL"; exit 1; }; \
		fi; \
	done
	@echo "g100-check-latency-cases: the unchanged RTL passed and the extra stage failed both checks"
	@echo "g100-check-latency-cases: PASS"

# First-output latency of every window against rev A's, same run and seed
# Only the workload run of the testbench prints these lines.
g100-check-first-latency: scripts/first_latency.py
	@failed=0; for test in $(G100_FIRST_LATENCY_TESTS); do \
		echo "g100-check-first-latency: $$test at $$(date +%T)"; \
		$(MAKE) -s --no-print-directory $(SIM_DIR)/$$test.passed $(G100_SIM_DIR)/$$test.passed \
			&& python3 scripts/first_latency.py $(SIM_DIR)/$$test.log $(G100_SIM_DIR)/$$test.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "g100-check-first-latency: $$failed of $(words $(G100_FIRST_LATENCY_TESTS)) runs failed"; \
		echo "g100-check-first-latency: FAIL"; exit 1; fi
	@echo "g100-check-first-latency: PASS"

# Rev A's final DEF and GDS against release 1.2
check-release-layout: scripts/layout_checksum.py $(RELEASE_LAYOUT_RECORD)
	@echo "check-release-layout: $(RELEASE_LAYOUT_FILES) against $(RELEASE_LAYOUT_RECORD) at $$(date +%T)"
	@python3 scripts/layout_checksum.py --check $(RELEASE_LAYOUT_RECORD) $(RELEASE_LAYOUT_FILES) \
		|| { echo "check-release-layout: FAIL"; exit 1; }
	@echo "check-release-layout: PASS"

# ECO patches on fresh copies of rev A, stage by stage as the ECO flow applies them
# Every patch is applied for real, because a later patch is made against the result of the
# earlier ones. Any offset or fuzz fails, because it shows that a file is no longer the one the
# patch was made against.
check-eco-patches:
	@failed=0; \
	stage() { \
		name=$$1; shift; copy=$(ECO_PATCH_CHECK_DIR)/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb design.json $$copy/; \
		for patch in "$$@"; do \
			log=$$copy/$$(basename $$patch .patch).log; \
			echo "check-eco-patches: $$name: $$patch at $$(date +%T)"; \
			patch -p1 -N --no-backup-if-mismatch -r - -d $$copy < $$patch > $$log 2>&1; status=$$?; \
			awk '/^patching file/ {file = $$3} /offset|fuzz|FAILED|[Rr]eversed|can.t find|malformed/ {print file ": " $$0}' $$log; \
			if [ $$status -ne 0 ]; then \
				echo "check-eco-patches: $$name: $$patch failed (exit $$status), log in $$log"; failed=$$((failed + 1)); return; \
			elif grep -q -E '\(offset -?[0-9]+ lines?\)|with fuzz [0-9]|[Rr]eversed' $$log; then \
				echo "check-eco-patches: $$name: $$patch applies only at an offset or with fuzz"; failed=$$((failed + 1)); \
			fi; \
		done; \
	}; \
	$(foreach name,$(ECO_STAGES),stage $(name) $(ECO_PATCHES_$(name));) \
	if [ $$failed -ne 0 ]; then echo "check-eco-patches: applications with an offset, fuzz or failure: $$failed"; echo "check-eco-patches: FAIL"; exit 1; fi
	@echo "check-eco-patches: PASS"
