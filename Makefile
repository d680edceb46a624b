SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := dinard_mps

# LAYOUTS
# One netlist, two hard macros: the base layout in a 1.3 : 1 outline, and with LAYOUT=tall the tall
# derivative in a 1 : 1.3 outline. Each builds in a folder of its own, so both can run side by side.
LAYOUT ?= base
ifeq ($(LAYOUT),base)
BUILD := build
MACRO_NAME := dinard_mps
CORE_PERIOD_NS := 6.9444
else ifeq ($(LAYOUT),tall)
BUILD := build_tall
MACRO_NAME := dinard_mps_tall
CORE_PERIOD_NS := 7.8125
else
$(error LAYOUT must be base or tall, not $(LAYOUT))
endif
CONFIG := signoff/$(MACRO_NAME).toml

# SPEED GRADES
# The base macro runs core_clk at 144 MHz and the derivative at 128 MHz. The constraints read the period
# from the environment, so every tool that reads them gets it, and a build changes with it.
export CORE_PERIOD_NS

# DESIGN FILES
# design.json lists the RTL in reading order
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Each stage depends on a stamp that scripts/stamp.sh rewrites only when the content of the stage's
# inputs or settings changes, so a new date alone redoes nothing
STAMP := scripts/stamp.sh

.PHONY: all synth synth_units lint clean FORCE
all: synth

include tools/tools.mk
-include flow/layout.mk
include flow/checks.mk

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_UNITS_DIR := $(SYNTH_DIR)/units
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)
synth_units: $(SYNTH_UNITS_DIR)/units.txt

$(SYNTH_DIR)/inputs.stamp: FORCE
	+@$(STAMP) $@ "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	start=$$(date +%s); $(SYNTH_RECIPE); echo "synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(SYNTH_DIR)/synth.log
	cp -p $< $<.built

$(SYNTH_UNITS_DIR)/units.txt: $(SYNTH_DIR)/inputs.stamp scripts/unit_cells.py
	mkdir -p $(SYNTH_UNITS_DIR)
	$(SYNTH_UNITS_RECIPE)
	python3 scripts/unit_cells.py $(SYNTH_UNITS_DIR)/$(TOP).v >$@
	cat $@

# LINT
LINT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Warnings in the kit's models are no RTL finding, so only those on RTL files fail the target. The models set
# a timescale that the RTL leaves to the bench.
LINT_LOG := $(BUILD)/lint/verilator.log

lint:
	mkdir -p $(dir $(LINT_LOG))
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module $(TOP) \
	    scripts/lint.vlt $(addprefix -v ,$(LINT_MODELS)) $(RTL_FILES) >$(LINT_LOG) 2>&1 || true
	! grep -E -A4 '^%(Error|Warning-[A-Z0-9_]+: rtl/)' $(LINT_LOG)
	@echo "lint clean: $(words $(RTL_FILES)) files"

clean:
	rm -rf $(BUILD)/*

FORCE:
include flow/sims.mk

# CONTINUOUS INTEGRATION AND SIGN-OFF
# ci runs the README's test steps and ends with a count of passed and failed steps. signoff rebuilds both
# layouts from the sources and runs, for each, the sign-off command beside the project's own checks of the
# layout. The base is built first on cores 0 to 7. Its checks then run on cores 0 to 6 while the derivative
# is built and checked on cores 7 to 14, so that no core gets two threads. Each part writes its log into the
# layout's $(SIGNOFF_LOGS), and the target fails when any part failed.
.PHONY: ci signoff signoff-layout signoff-run own-checks

ci:
	bash scripts/ci.sh

# SIGNOFF_ARGS passes options to the sign-off command (make signoff SIGNOFF_ARGS=--record)
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_OUT := $(BUILD)/signoff/$(MACRO_NAME)
SIGNOFF_JOBS ?= 4
OWN_THREADS ?= 3
ifeq ($(LAYOUT),tall)
SIGNOFF_CPUS ?= 10-13
OWN_CPUS ?= 7-9
else
SIGNOFF_CPUS ?= 3-6
OWN_CPUS ?= 0-2
endif

signoff:
	mkdir -p build/signoff_logs build_tall/signoff_logs
	taskset -c 0-7 $(MAKE) --no-print-directory LAYOUT=base gds >build/signoff_logs/layout.log 2>&1
	status=0; \
	$(MAKE) --no-print-directory LAYOUT=base signoff-layout >build/signoff_logs/make.log 2>&1 & base=$$!; \
	{ taskset -c 7-14 $(MAKE) --no-print-directory LAYOUT=tall gds >build_tall/signoff_logs/layout.log 2>&1 && \
	  $(MAKE) --no-print-directory LAYOUT=tall signoff-layout >build_tall/signoff_logs/make.log 2>&1; } & tall=$$!; \
	wait $$base || status=1; \
	wait $$tall || status=1; \
	grep -H -E '^SIGNOFF|^own checks' build/signoff_logs/*.log build_tall/signoff_logs/*.log; \
	exit $$status

# One layout: make signoff-layout LAYOUT=tall
signoff-layout: gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; $(MAKE) -j 2 -k signoff-run own-checks || status=$$?; \
	grep -h -E '^SIGNOFF|^own checks' $(SIGNOFF_LOGS)/signoff.log $(SIGNOFF_LOGS)/own.log; \
	exit $$status

signoff-run: gds
	mkdir -p $(SIGNOFF_LOGS)
	taskset -c $(SIGNOFF_CPUS) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    >$(SIGNOFF_LOGS)/signoff.log 2>&1

own-checks: gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	taskset -c $(OWN_CPUS) $(MAKE) --no-print-directory own-checks-layout PNR_THREADS=$(OWN_THREADS) \
	    SIM_THREADS=$(OWN_THREADS) EQCHECK_THREADS=$(OWN_THREADS) SIM_CPUS=$(OWN_CPUS) EQCHECK_CPUS=$(OWN_CPUS) \
	    HANDOFF_CPUS=$(OWN_CPUS) >$(SIGNOFF_LOGS)/own_layout.log 2>&1 || status=1; \
	echo "own checks: $$(tail -n 1 $(SIGNOFF_LOGS)/own_layout.log)" | tee $(SIGNOFF_LOGS)/own.log; \
	exit $$status

.PHONY: own-checks-layout
own-checks-layout: gds
	$(MAKE) equivalence check-floorplan check-gds check-clocks check-scan-enable check-sram-pins check-sram-pins-cases \
	    sims sim-resets sim-gates sim-gates-cases report-slews report-slews-case report-reads report-reads-cases \
	    spare-distance
	$(MAKE) handoff check-handoff
	@echo "passed"

include flow/handoff.mk
