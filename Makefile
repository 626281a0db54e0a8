# Loksa-BF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/ci.mk

SIGNOFF_CONFIG := signoff/loksa_bf.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci-bench bench sim picture signoff clean

help:
	@echo "make ci          checks of every landing: lock, design, bench, mutants, flow to placement"
	@echo "make bench       the testbench through sign-off, on the RTL"
	@echo "make sim         the testbench in the project's simulator, every run"
	@echo "make synth       synthesis"
	@echo "make floorplan   floorplan, scan swap, taps and grid"
	@echo "make place       global placement, scan stitching and detailed placement"
	@echo "make picture     the layout picture of the placed design"

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_bench

# Every run of the testbench in the four-state simulator, four at a time
SIM_TESTS := workload backpressure ahb resets faults scale dr1 zone
SIM_DIR := build/sim

sim: $(addprefix $(SIM_DIR)/,$(addsuffix .passed,$(SIM_TESTS) resets_random2))
	@echo "sim: $(words $^) runs passed"

$(SIM_DIR)/%.passed: $(RTL_FILES) tb/files.f tb/loksa_bf_model.sv tb/loksa_bf_tb.sv $(wildcard tb/models/*.v)
	@mkdir -p $(SIM_DIR)
	@echo "sim: $* at $$(date +%T)"
	@test=$*; options=""; if [ "$${test#resets_random}" != "$$test" ]; then options="$(call SIM_RANDOM_START,$${test#resets_random})"; test=resets; fi; \
	$(call sim_run,$$test,$$options,$(SIM_DIR)/$*.log); status=$$?; \
	tail -1 $(SIM_DIR)/$*.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(SIM_DIR)/$*.log)" != "BENCH PASS" ]; then echo "sim: $* failed"; exit 1; fi
	@touch $@

ci: ci-bench ci-flow
	@echo "ci: all checks passed"

# Layout picture, drawn large so that the cells show and then reduced
PICTURE_DEF ?= $(FLOW_BUILD)/5_detail_place.def
PICTURE_PNG ?= runs/placed.png

picture: $(PICTURE_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=build/picture_full.png PICTURE_WIDTH=2000 \
	openroad -exit -no_init scripts/layout_picture.tcl
	convert build/picture_full.png -resize 1000x $(PICTURE_PNG)

clean:
	rm -rf build/*
