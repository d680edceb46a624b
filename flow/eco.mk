# RELEASE 1.2: METAL-ONLY ECO
# The 1.1 sources stay as they are. make copies the RTL, bench, model and design.json under
# $(ECO_DIR)/src and applies the patches in eco/ to the copy, so that the 1.1 database is still
# rebuilt from the committed files and the ECO starts from its routed layout.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs.stamp: FORCE
	+@$(STAMP) $@ 'eco source copy' design.json $(RTL_FILES) tb/mps_tb.sv model/mps_model_pkg.sv $(ECO_PATCHES)

# The copy's design.json names the copied files, so that sign-off reads the patched sources
$(ECO_DESIGN): $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	cp design.json $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch <$$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)
	cp -p $< $<.built

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares with the ECO layout. Layout never takes it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_DESIGN) FORCE
	+@$(STAMP) $@ "$(SYNTH_SETTINGS)" $(SYNTH_SCRIPT) $(ECO_RTL_FILES) $(SDC_FILES)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.stamp
	mkdir -p $(ECO_SYNTH_DIR)
	start=$$(date +%s); $(call SYNTH_FLAT,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)); \
	echo "synthesis took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_SYNTH_DIR)/synth.log
	cp -p $< $<.built

# ECO LAYOUT
# Edit: the hand-mapped connections on the routed 1.1 database. Route: a scratch session that holds every
# other net and routes the changed ones. Splice: their wiring into the edited DEF. Finish: checks,
# outputs and reports of the ECO layout. Each stage keeps its own database in $(ECO_LAYOUT_DIR).
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_ENV = $(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR)

.PHONY: eco eco-gds
eco: $(ECO_LAYOUT_DIR)/eco.odb
eco-gds: $(ECO_LAYOUT_DIR)/eco.gds

$(ECO_LAYOUT_DIR)/edit.stamp: $(LAYOUT_DIR)/final.odb FORCE
	+@$(STAMP) $@ '$(ECO_ENV)' flow/eco1_edit.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.txt

$(ECO_LAYOUT_DIR)/edit.odb $(ECO_LAYOUT_DIR)/edit.def $(ECO_LAYOUT_DIR)/changed_nets.txt $(ECO_LAYOUT_DIR)/scan_chains.txt \
    $(ECO_LAYOUT_DIR)/spares_used.txt &: \
    $(ECO_LAYOUT_DIR)/edit.stamp
	start=$$(date +%s); $(ECO_ENV) $(PNR) flow/eco1_edit.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/edit.log; \
	echo "eco edit took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/edit.log
	cp -p $< $<.built

$(ECO_LAYOUT_DIR)/route.stamp: $(ECO_LAYOUT_DIR)/edit.def FORCE
	+@$(STAMP) $@ '$(ECO_ENV)' flow/eco1_route.tcl $(ECO_LAYOUT_DIR)/edit.def $(ECO_LAYOUT_DIR)/changed_nets.txt

$(ECO_LAYOUT_DIR)/route_scratch.def: $(ECO_LAYOUT_DIR)/route.stamp
	start=$$(date +%s); $(ECO_ENV) $(PNR) flow/eco1_route.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/route.log; \
	echo "eco route took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/route.log
	@! grep -q 'violations are left' $(ECO_LAYOUT_DIR)/route.log || { echo "eco route: router violations left"; rm -f $@; exit 1; }
	cp -p $< $<.built

$(ECO_LAYOUT_DIR)/eco_routed.def: $(ECO_LAYOUT_DIR)/route_scratch.def $(ECO_LAYOUT_DIR)/edit.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO_LAYOUT_DIR)/edit.def $< $(ECO_LAYOUT_DIR)/changed_nets.txt $@

$(ECO_LAYOUT_DIR)/finish.stamp: $(ECO_LAYOUT_DIR)/eco_routed.def FORCE
	+@$(STAMP) $@ '$(ECO_ENV)' flow/eco1_finish.tcl flow/timing.tcl flow/report.tcl $(SDC_FILES) \
	    $(ECO_LAYOUT_DIR)/eco_routed.def $(ECO_LAYOUT_DIR)/scan_chains.txt

$(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/eco.def $(ECO_LAYOUT_DIR)/eco.v $(ECO_LAYOUT_DIR)/eco_slow.spef \
    $(ECO_LAYOUT_DIR)/eco_fast.spef &: $(ECO_LAYOUT_DIR)/finish.stamp
	start=$$(date +%s); $(ECO_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(PNR) flow/eco1_finish.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/finish.log; \
	echo "eco finish took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/finish.log
	cp -p $< $<.built

$(ECO_LAYOUT_DIR)/eco.gds: $(ECO_LAYOUT_DIR)/eco.def flow/gds.py
	$(ECO_ENV) klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(ECO_LAYOUT_DIR)/gds.log

# EQUIVALENCE
# The ECO netlist against the patched RTL, with the same settings as the 1.1 check
.PHONY: eco-equivalence
eco-equivalence: $(ECO_LAYOUT_DIR)/eco.v $(ECO_DESIGN)
	$(MAKE) equivalence $(ECO_EQUIVALENCE_VARS)

# CHECKS ON THE ECO LAYOUT
# The project's own checks, run on the ECO's DEF, GDS, netlist, parasitics and chain listing. The spare
# flops that the ECO put into the chains are those that its listing names.
ECO_CHAIN_SPARES = $(shell awk '$$4 ~ /^spare_/ {print $$4}' $(ECO_LAYOUT_DIR)/scan_chains.txt)
ECO_CHECK_VARS = FLOORPLAN_DEF=$(ECO_LAYOUT_DIR)/eco.def FINAL_DEF=$(ECO_LAYOUT_DIR)/eco.def \
                 FINAL_GDS=$(ECO_LAYOUT_DIR)/eco.gds FINAL_SPEF=$(ECO_LAYOUT_DIR)/eco \
                 SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt CHAIN_SPARES="$(ECO_CHAIN_SPARES)" \
                 FINAL_NETLIST=$(ECO_LAYOUT_DIR)/eco.v SCAN_NETLIST=$(ECO_LAYOUT_DIR)/eco.v \
                 SRAM_PIN_NETLIST=$(ECO_LAYOUT_DIR)/eco.v CHECK_DIR=$(ECO_DIR)/checks SIMS_DIR=$(ECO_DIR)/sims

.PHONY: eco-checks eco-sims
eco-checks: $(ECO_LAYOUT_DIR)/eco.gds
	$(MAKE) $(ECO_CHECK_VARS) check-floorplan check-gds check-clocks check-scan-enable check-sram-pins

eco-sims: $(ECO_LAYOUT_DIR)/eco.v $(ECO_DESIGN)
	$(MAKE) $(ECO_CHECK_VARS) sim-scan sim-capture-final

# PICTURE
# The ECO's region, with its spare cells and changed nets marked, committed under runs/
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/eco.def flow/picture.tcl
	$(ECO_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) PICTURE_STAGE=eco PICTURE_WIDTH=1200 PICTURE_FILE=runs/eco1.png \
	  PICTURE_ECO_CELLS=$(ECO_LAYOUT_DIR)/spares_used.txt PICTURE_ECO_NETS=$(ECO_LAYOUT_DIR)/changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_picture.log

# TOUCHED PATHS
# The worst setup and hold slack through each changed net, on the 1.1 layout and on the ECO's
.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT_DIR)/eco.def $(ECO_LAYOUT_DIR)/changed_nets.txt scripts/eco_paths.tcl
	mkdir -p $(ECO_DIR)/checks
	$(ECO_ENV) PATHS_DEF=$(LAYOUT_DIR)/final.def PATHS_SPEF=$(LAYOUT_DIR)/final PATHS_NETS=$(ECO_LAYOUT_DIR)/changed_nets.txt \
	    PATHS_REPORT=$(ECO_DIR)/checks/paths_1_1.txt $(PNR) scripts/eco_paths.tcl >$(ECO_DIR)/checks/paths_1_1.log 2>&1
	$(ECO_ENV) PATHS_DEF=$(ECO_LAYOUT_DIR)/eco.def PATHS_SPEF=$(ECO_LAYOUT_DIR)/eco PATHS_NETS=$(ECO_LAYOUT_DIR)/changed_nets.txt \
	    PATHS_REPORT=$(ECO_DIR)/checks/paths_1_2.txt $(PNR) scripts/eco_paths.tcl >$(ECO_DIR)/checks/paths_1_2.log 2>&1
	paste -d ' ' $(ECO_DIR)/checks/paths_1_1.txt $(ECO_DIR)/checks/paths_1_2.txt \
	    | awk '{printf "%-30s %8s %8s %8s %8s  %s\n", $$1, $$2, $$3, $$6, $$7, $$8}' | tee $(ECO_DIR)/checks/paths.txt

# SPARE CELLS
# The spare cells that the ECO used, and the distance from every register to the spares left, on 1.1
# and after the ECO
.PHONY: eco-spares
eco-spares: $(ECO_LAYOUT_DIR)/eco.def $(ECO_LAYOUT_DIR)/spares_used.txt scripts/eco_spare_table.py
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/eco_spare_table.py $(ECO_LAYOUT_DIR)/eco.def $(ECO_LAYOUT_DIR)/spares_used.txt \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef | tee $(ECO_DIR)/checks/spares_used.txt
	$(MAKE) spare-distance DEF=$(LAYOUT_DIR)/final.def CHECK_DIR=$(ECO_DIR)/checks/spares_1_1
	$(MAKE) spare-distance DEF=$(ECO_LAYOUT_DIR)/eco.def SPARES_USED=$(ECO_LAYOUT_DIR)/spares_used.txt \
	    CHECK_DIR=$(ECO_DIR)/checks/spares_1_2

# SLOW TRANSITIONS
.PHONY: eco-slews
eco-slews: $(ECO_LAYOUT_DIR)/eco.def
	$(MAKE) report-slews SLEW_LAYOUT=$(ECO_LAYOUT_DIR)/eco.def SLEW_SPEF=$(ECO_LAYOUT_DIR)/eco_slow.spef \
	    CHECK_DIR=$(ECO_DIR)/checks

# RELEASE 1.2 LAYOUT
# The ECO's products under the names that the hand-off takes. The pins and their order are those of 1.1.
ECO_FINAL := $(ECO_DIR)/final

# Kept after the hand-off has copied them, which make would otherwise delete as intermediate files
.SECONDARY: $(addprefix $(ECO_FINAL)/,final.odb final.def final.gds final.v final_slow.spef final_fast.spef)

$(ECO_FINAL)/final.%: $(ECO_LAYOUT_DIR)/eco.%
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/final_%.spef: $(ECO_LAYOUT_DIR)/eco_%.spef
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/pin_order.txt: $(LAYOUT_DIR)/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/scan_chains.txt: $(ECO_LAYOUT_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# RESETS ON THE ECO NETLIST
# The patched bench's random_start run on the ECO netlist, from a random two-state start for two seeds and
# once from an unknown start, with ID and STATUS read after each reset. A netlist run takes about six
# minutes, against seconds for the RTL.
ECO_NETLIST_BENCH = $(ECO_SRC)/model/mps_model_pkg.sv $(ECO_LAYOUT_DIR)/eco.v $(ECO_SRC)/tb/mps_tb.sv
ECO_RESET_SEEDS ?= 1 2

.PHONY: eco-resets eco-bench-base
eco-resets: $(ECO_LAYOUT_DIR)/eco.v $(ECO_DESIGN)
	$(MAKE) sim-resets SIMS_DIR=$(ECO_DIR)/sims TOP_BENCH="$(ECO_NETLIST_BENCH)" RESET_SEEDS="$(ECO_RESET_SEEDS)"

# The patched bench must fail on the 1.1 netlist, which lacks the change. The bench reports a failure on
# its last line and leaves the exit status to its crashes, so the lines decide.
ECO_BASE_RUN := $(ECO_DIR)/sims/bench_on_1_1

eco-bench-base: $(LAYOUT_DIR)/final.v $(ECO_DESIGN)
	mkdir -p $(ECO_BASE_RUN)
	printf '%s\n' $(SIM_MODELS) $(ECO_SRC)/model/mps_model_pkg.sv $(LAYOUT_DIR)/final.v $(ECO_SRC)/tb/mps_tb.sv \
	    >$(ECO_BASE_RUN)/files.f
	taskset -c $(SIM_CPUS) $(call SIM_RUN,$(ECO_BASE_RUN)/files.f,mps_tb,$(SIM_FUNCTIONAL) +test=report_drop +period_ns=7.8125) \
	    >$(ECO_BASE_RUN)/sim.log 2>&1 || true
	grep -m 1 'expected 4d505318' $(ECO_BASE_RUN)/sim.log
	grep -m 1 'with reports_lost clear after' $(ECO_BASE_RUN)/sim.log
	tail -n 1 $(ECO_BASE_RUN)/sim.log | grep '^BENCH FAIL'
	@echo "bench_on_1_1: the patched bench fails on the 1.1 netlist, as it must"

# TEST DOCUMENT
# The chain table, scan enable figures and bench results of doc/test.rst, renewed on the ECO layout
.PHONY: eco-test-doc
eco-test-doc: $(ECO_LAYOUT_DIR)/eco.def
	$(MAKE) $(ECO_CHECK_VARS) test-doc

# The README's small picture, of the release 1.2 layout
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_LAYOUT_DIR)/eco.def flow/picture.tcl
	$(ECO_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) PICTURE_STAGE=eco PICTURE_WIDTH=720 PICTURE_FILE=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/readme_picture.log
