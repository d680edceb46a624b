# HAND-OFF VIEWS
# Views of the finished layout for chip integration, written into $(HANDOFF_DIR). HANDOFF_SOURCE names the
# folder of final.odb, final.def, final.gds, pin_order.txt and scan_chains.txt, so that a copy of a layout
# can be taken. Logs and the parts of the clock table stay in $(HANDOFF_WORK). The views name the macro
# $(MACRO_NAME), so that a top can hold both layouts, while the copies of the routed database and DEF keep
# the design name $(TOP).
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SOURCE ?= $(LAYOUT_DIR)
HANDOFF_CPUS ?= 0-3
HANDOFF_ENV = $(LAYOUT_ENV) MACRO_NAME=$(MACRO_NAME) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/$(MACRO_NAME),.lef .v _pg.v _slow.spef _fast.spef) \
                        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(MACRO_NAME)_$(mode)_model.sdc)
HANDOFF_MODELS := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_DIR)/$(MACRO_NAME)_$(run).lib)
HANDOFF_GDS := $(HANDOFF_DIR)/$(MACRO_NAME).gds
HANDOFF_COPIES := $(HANDOFF_GDS) $(addprefix $(HANDOFF_DIR)/$(MACRO_NAME),.odb .def) \
                  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt \
                  $(HANDOFF_DIR)/integration.rst $(HANDOFF_DIR)/test.rst \
                  $(patsubst constraints/%,$(HANDOFF_DIR)/constraints/%,$(SDC_FILES))
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(MACRO_NAME)_clocks.txt \
                 $(HANDOFF_COPIES)

.PHONY: handoff check-handoff check-handoff-cases

handoff: $(HANDOFF_VIEWS)
	python3 scripts/model_arcs.py $(HANDOFF_MODELS) >$(HANDOFF_WORK)/model_arcs.txt
	@ls -l $(HANDOFF_VIEWS)

# COPIES
$(addprefix $(HANDOFF_DIR)/$(MACRO_NAME),.odb .def): $(HANDOFF_DIR)/$(MACRO_NAME).%: $(HANDOFF_SOURCE)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GDS): $(HANDOFF_SOURCE)/final.gds scripts/rename_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/rename_gds.py $< $@ $(TOP) $(MACRO_NAME)

$(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/%: $(HANDOFF_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.rst: doc/%.rst
	mkdir -p $(@D)
	cp $< $@

# A top reads the constraints without the flow's variables, so the copies carry the core period as a number
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $@ $(CORE_PERIOD_NS)

# ABSTRACT, NETLISTS, PARASITICS AND MODEL CONSTRAINTS
# The abstract takes the antenna figures of its signal pins from the routed DEF and the kit's cell and SRAM
# LEFs: the metal of each port's net per layer, the gate area of the pins it reaches and the diffusion area
# of its driver and diodes
ANTENNA_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.def flow/handoff.tcl \
    scripts/antenna_lef.py $(SDC_FILES)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	start=$$(date +%s); $(HANDOFF_ENV) HANDOFF_STEP=layout taskset -c $(HANDOFF_CPUS) $(PNR) flow/handoff.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/layout.log; \
	echo "hand-off layout took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/layout.log
	python3 scripts/antenna_lef.py $(HANDOFF_WORK)/$(MACRO_NAME)_abstract.lef $(HANDOFF_SOURCE)/final.def \
	    $(HANDOFF_DIR)/$(MACRO_NAME).lef --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cells $(ANTENNA_LEFS) \
	    --table $(HANDOFF_WORK)/antenna.txt | tee -a $(HANDOFF_WORK)/layout.log

# TIMING MODELS
# One session for each mode and corner, which also writes that part of the clock table
define HANDOFF_MODEL_RULE
$(HANDOFF_DIR)/$(MACRO_NAME)_$(1)_$(2).lib $(HANDOFF_WORK)/clocks_$(1)_$(2).txt &: \
    $(HANDOFF_DIR)/$(MACRO_NAME)_$(2).spef $(HANDOFF_DIR)/$(MACRO_NAME)_$(1)_model.sdc flow/handoff.tcl
	start=$$$$(date +%s); $$(HANDOFF_ENV) HANDOFF_STEP=$(1)_$(2) taskset -c $$(HANDOFF_CPUS) $$(PNR) flow/handoff.tcl \
	    2>&1 | tee $$(HANDOFF_WORK)/$(1)_$(2).log; \
	echo "hand-off $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $$(HANDOFF_WORK)/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_MODEL_RULE,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(MACRO_NAME)_clocks.txt: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/clocks_$(run).txt)
	printf '%-8s %-6s %-9s %6s %8s %8s %8s  %s\n' mode corner clock regs mean ref_early ref_late reference >$@
	cat $^ >>$@

# CHECKS OF THE VIEWS
# The LEF against the pin order and the macro's name in every view that holds one, then the block's own
# timing of the routed layout and a top that reads the LEF and the models, one session for each view, mode
# and corner, compared port by port. Model less block must be minus the block's clock reconvergence credit on
# the port's worst path, and credits.rst gives the largest credit of each group for the integration notes.
HANDOFF_CHECK_DIR := $(CHECK_DIR)/handoff
HANDOFF_NAMED_VIEWS := $(filter-out %.sdc,$(HANDOFF_LAYOUT_VIEWS)) $(HANDOFF_MODELS) $(HANDOFF_GDS)
HANDOFF_CHECK_ENV = $(CHECK_ENV) MACRO_NAME=$(MACRO_NAME) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_WORK=$(HANDOFF_CHECK_DIR)
# Each layout has written reasons of its own for the figures that no credit explains, with the ranges
# measured on it
HANDOFF_REASONS := $(if $(filter tall,$(LAYOUT)),scripts/handoff_reasons_tall.txt,scripts/handoff_reasons.txt)

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_SOURCE)/final_slow.spef $(HANDOFF_SOURCE)/final_fast.spef
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	start=$$(date +%s); failed=0; \
	python3 scripts/check_lef.py $(HANDOFF_DIR)/$(MACRO_NAME).lef $(HANDOFF_SOURCE)/pin_order.txt \
	    | tee $(HANDOFF_CHECK_DIR)/lef.log || failed=1; \
	$(PYTHON_EXE) scripts/check_view_names.py $(MACRO_NAME) $(HANDOFF_NAMED_VIEWS) \
	    | tee $(HANDOFF_CHECK_DIR)/names.log || failed=1; \
	for run in $(HANDOFF_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  for view in block model; do \
	    env -u CORE_PERIOD_NS $(HANDOFF_CHECK_ENV) CHECK_VIEW=$$view CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_ODB=$(HANDOFF_SOURCE)/final.odb CHECK_SPEF=$(HANDOFF_SOURCE)/final_$$corner.spef \
	        CHECK_REPORT=$(HANDOFF_CHECK_DIR)/$${view}_$$run.rpt taskset -c $(HANDOFF_CPUS) $(PNR) \
	        scripts/check_handoff.tcl >$(HANDOFF_CHECK_DIR)/$${view}_$$run.log 2>&1 \
	      || { echo "$$view $$run: the session failed"; tail -5 $(HANDOFF_CHECK_DIR)/$${view}_$$run.log; failed=1; }; \
	  done; \
	done; \
	python3 scripts/compare_handoff.py --reasons $(HANDOFF_REASONS) --runs "$(HANDOFF_RUNS)" \
	    --table $(HANDOFF_CHECK_DIR)/compare.rst --credits $(HANDOFF_CHECK_DIR)/credits.rst $(HANDOFF_CHECK_DIR) \
	    | tee $(HANDOFF_CHECK_DIR)/compare.log || failed=1; \
	echo "hand-off check took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# BAD INPUTS
# The LEF check must fail on each spoiled copy of the LEF with the line of the rule spoiled, among them the
# abstract as the layout tool writes it, the comparison on a model whose report_ready setup arc is 0.2 ns
# longer (pessimistic) and whose coil_out_valid clock-to-output arc is 0.1 ns shorter (optimistic), and the
# name check on each view that names another macro, and both sessions on views whose constraints read the core
# period from the environment
HANDOFF_CASE_DIR := $(HANDOFF_CHECK_DIR)_cases

check-handoff-cases: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)
	python3 tests/cases/spoil_handoff.py $(HANDOFF_DIR) $(HANDOFF_CASE_DIR) $(HANDOFF_WORK)/$(MACRO_NAME)_abstract.lef \
	    $(MACRO_NAME)
	python3 scripts/check_lef.py $(HANDOFF_DIR)/$(MACRO_NAME).lef $(HANDOFF_SOURCE)/pin_order.txt >/dev/null
	while read name rule; do \
	  if python3 scripts/check_lef.py $(HANDOFF_CASE_DIR)/$$name.lef $(HANDOFF_SOURCE)/pin_order.txt \
	      >$(HANDOFF_CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the LEF check passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$rule" $(HANDOFF_CASE_DIR)/$$name.log || { echo "$$name: no failure of $$rule"; exit 1; }; \
	done <$(HANDOFF_CASE_DIR)/lef_cases.txt
	for view in block model; do \
	  env -u CORE_PERIOD_NS $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_CASE_DIR)/views CHECK_WORK=$(HANDOFF_CASE_DIR) CHECK_VIEW=$$view \
	      CHECK_MODE=func CHECK_CORNER=slow CHECK_ODB=$(HANDOFF_SOURCE)/final.odb \
	      CHECK_SPEF=$(HANDOFF_SOURCE)/final_slow.spef CHECK_REPORT=$(HANDOFF_CASE_DIR)/$${view}_func_slow.rpt \
	      taskset -c $(HANDOFF_CPUS) $(PNR) scripts/check_handoff.tcl >$(HANDOFF_CASE_DIR)/$$view.log 2>&1; \
	done
	! python3 scripts/compare_handoff.py --reasons $(HANDOFF_REASONS) --runs func_slow $(HANDOFF_CASE_DIR) \
	    >$(HANDOFF_CASE_DIR)/compare.log 2>&1
	grep -E '^FAIL report_ready \(report_ready\) func slow setup: .* model pessimistic' $(HANDOFF_CASE_DIR)/compare.log
	grep -E '^FAIL coil_out_valid \(coil_out\) func slow setup: .* model optimistic' $(HANDOFF_CASE_DIR)/compare.log
	for view in block model; do \
	  if env -u CORE_PERIOD_NS $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_CASE_DIR)/period CHECK_WORK=$(HANDOFF_CASE_DIR)/period \
	      CHECK_VIEW=$$view CHECK_MODE=func CHECK_CORNER=slow CHECK_ODB=$(HANDOFF_SOURCE)/final.odb \
	      CHECK_SPEF=$(HANDOFF_SOURCE)/final_slow.spef CHECK_REPORT=$(HANDOFF_CASE_DIR)/period/$${view}_func_slow.rpt \
	      taskset -c $(HANDOFF_CPUS) $(PNR) scripts/check_handoff.tcl >$(HANDOFF_CASE_DIR)/period_$$view.log 2>&1; then \
	    echo "period $$view: the session passed"; exit 1; \
	  fi; \
	done
	grep -m1 'CORE_PERIOD_NS' $(HANDOFF_CASE_DIR)/period_block.log
	grep -m1 'gives no core_clk period' $(HANDOFF_CASE_DIR)/period_model.log
	while read name; do \
	  if $(PYTHON_EXE) scripts/check_view_names.py $(MACRO_NAME) $(HANDOFF_CASE_DIR)/names/$$name \
	      >$(HANDOFF_CASE_DIR)/names/$$name.log 2>&1; then \
	    echo "$$name: the name check passed"; exit 1; \
	  fi; \
	  grep "^FAIL macro: $$name" $(HANDOFF_CASE_DIR)/names/$$name.log \
	    || { echo "$$name: no failure of the name"; exit 1; }; \
	done <$(HANDOFF_CASE_DIR)/name_cases.txt
	@echo "hand-off cases: every bad input failed"
