# Loksa-BF rev C: testbench checks

.PHONY: revc-check-gates revc-check-gates-cases revc-check-bench-patch revc-check-bench-patch-cases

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
			grep -E '^check (macro|lane)_gate ' $$copy/run.log; \
			$(call revc_gates_judged,$$copy/run.log,revc-check-gates-cases); \
		else \
			grep -E "^check $$check passed [0-9]+ failed [1-9]" $$copy/run.log && grep -q '^BENCH FAIL' $$copy/run.log \
			|| { echo "revc-check-gates-cases: $$name did not fail $$check, log in $$copy/run.log"; exit 1; }; \
		fi; \
	done
	@echo "revc-check-gates-cases: the unchanged RTL passed and every wrong design failed its check"

# Rev C's testbench patch may change the ID value of rev A1's testbench and nothing else
# The patch is parsed hunk by hunk from the counts in each hunk header, so that a removed line that
# starts with dashes is never taken for a file header. Text before the first file is a preamble.
define REVC_BENCH_PATCH_CHECK
import re
import sys

path = sys.argv[1]
problems = []
try:
    with open(path) as patch:
        lines = patch.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    print(f"revc-check-bench-patch: cannot read {path}: {error}")
    sys.exit(1)

# Split the patch into files and changed lines
hunk_header = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
targets = []
removed = []
added = []
old_left = new_left = 0
for number, line in enumerate(lines, 1):
    if old_left > 0 or new_left > 0:
        if line.startswith("-"):
            removed.append(line[1:])
            old_left -= 1
        elif line.startswith("+"):
            added.append(line[1:])
            new_left -= 1
        elif line.startswith(" ") or line == "":
            old_left -= 1
            new_left -= 1
        elif not line.startswith("\\"):
            problems.append(f"line {number} is not part of its hunk: {line!r}")
        if old_left < 0 or new_left < 0:
            problems.append(f"line {number} runs past the counts of its hunk header")
            old_left = new_left = 0
        continue
    match = hunk_header.match(line)
    if line.startswith("+++ "):
        targets.append(line[4:].split("\t")[0])
    elif match and targets:
        old_left = int(match.group(1) or 1)
        new_left = int(match.group(2) or 1)
    elif line.startswith("--- ") or (not targets and not match):
        continue
    else:
        problems.append(f"line {number} is not understood: {line!r}")
if old_left > 0 or new_left > 0:
    problems.append("the last hunk is cut short")

# Judge the change
id_line = re.compile(r"^\s*localparam logic \[31:0\] ID_VALUE = (32'h[0-9A-Fa-f_]+);\s*$$")
if targets != ["b/tb/loksa_bf_tb.sv"]:
    problems.append(f"the patch changes {targets}, not b/tb/loksa_bf_tb.sv alone")
if len(removed) != 1 or len(added) != 1:
    problems.append(f"the patch removes {len(removed)} and adds {len(added)} lines, not one each")
old_id = [id_line.match(line) for line in removed]
new_id = [id_line.match(line) for line in added]
if not all(old_id) or not all(new_id):
    problems.append("a changed line is not the ID_VALUE line")
for problem in problems:
    print(f"revc-check-bench-patch: FAIL {path}: {problem}")
if problems:
    sys.exit(1)
print(f"revc-check-bench-patch: {path} changes one line, ID_VALUE {old_id[0].group(1)} to {new_id[0].group(1)}")
endef
export REVC_BENCH_PATCH_CHECK

# Check a patch against rev A1's testbench: $(call revc_bench_patch_run,PATCH)
revc_bench_patch_run = python3 -c "$$REVC_BENCH_PATCH_CHECK" $(1) || exit 1; \
	patch --dry-run -s -p1 -F 0 -d $(ECO_DIR)/reva1/src < $(1) \
	|| { echo "revc-check-bench-patch: $(1) does not apply to rev A1's testbench"; exit 1; }

revc-check-bench-patch: $(ECO_DIR)/reva1/src/design.json
	@echo "revc-check-bench-patch: $(REVC_BENCH_PATCH) at $$(date +%T)"
	@$(call revc_bench_patch_run,$(REVC_BENCH_PATCH))

# The patch check on bad inputs, each of which must fail
REVC_BENCH_PATCH_CASES := tests/cases/revc_bench_two_lines.patch $(CHECKS_DIR)/revc_bench_patch_missing.patch
REVC_BENCH_PATCH_CASE_DIR := $(CHECKS_DIR)/revc_bench_patch_cases

revc-check-bench-patch-cases: $(ECO_DIR)/reva1/src/design.json tests/cases/revc_bench_two_lines.patch
	@rm -f $(CHECKS_DIR)/revc_bench_patch_missing.patch
	@mkdir -p $(REVC_BENCH_PATCH_CASE_DIR)
	@for patch in $(REVC_BENCH_PATCH_CASES); do \
		echo "revc-check-bench-patch-cases: $$patch at $$(date +%T)"; \
		log=$(REVC_BENCH_PATCH_CASE_DIR)/$$(basename $$patch .patch).log; \
		if ( $(call revc_bench_patch_run,$$patch) ) > $$log 2>&1; then \
			cat $$log; echo "revc-check-bench-patch-cases: $$patch passed"; exit 1; fi; \
		grep -E '^revc-check-bench-patch: (FAIL|cannot read)' $$log \
			|| { cat $$log; echo "revc-check-bench-patch-cases: $$patch failed for another reason"; exit 1; }; \
	done
	@echo "revc-check-bench-patch-cases: every bad patch failed"
