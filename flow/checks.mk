# LAYOUT CHECKS
CHECK_DIR := $(BUILD)/checks
CHECK_ENV = KIT_REF=$(KIT_REF) MACROS="$(MACROS)" PLATFORM_DIR=$(PLATFORM_DIR)
PYTHON_EXE ?= python3

FLOORPLAN_DEF ?= $(LAYOUT_DIR)/place.def
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_GDS ?= $(LAYOUT_DIR)/final.gds
FINAL_SPEF ?= $(LAYOUT_DIR)/final
CHAIN_SPARES ?=
CLOCK_MODES ?= func shift capture
CLOCK_CORNERS ?= slow fast

.PHONY: check-floorplan check-gds check-clocks check-scan-enable check-cases test-doc check-sram-pins \
        check-sram-pins-cases

# The floorplan check takes its outline and core clock edges from the layout named here, never from the DEF
check-floorplan: $(FLOORPLAN_DEF)
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	    CHAIN_SPARES="$(CHAIN_SPARES)" $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.log

check-gds: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_gds.py $(FINAL_GDS) --top $(TOP) 2>&1 | tee $(CHECK_DIR)/gds.log

# One session for each mode and corner. The SPEF of a corner is read where the router left one
# (FINAL_SPEF with _slow.spef or _fast.spef), and parasitics are estimated from placement otherwise.
# Targets can be tightened for a trial, for example make check-clocks CORE_SKEW_NS=0.4. The longest routed
# leaf net of each domain is held to LEAF_WIRE_AIM_UM (400 um), and a miss fails the session unless
# tb/pending lists it. A leaf net without a routed wire fails the session too.
check-clocks: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    run=$(CHECK_DIR)/clocks_$${mode}_$$corner; \
	    rm -f $$run.rpt; \
	    $(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)_$$corner.spef \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$$run.rpt $(PNR) scripts/check_clocks.tcl >$$run.log 2>&1 || failed=1; \
	    if [ -s $$run.rpt ]; then cat $$run.rpt; else tail -5 $$run.log; fi; \
	  done; \
	done; \
	cat $(CHECK_DIR)/clocks_*.rpt >$(CHECK_DIR)/clocks.rpt; \
	exit $$failed

# The fall of scan_en into capture and its rise before shifting, at every scan-enable pin and controller input,
# one session per corner. The tester's waits are those of the test document, and can be shortened for a
# trial, for example make check-scan-enable SCAN_EN_SHIFT_WAIT_NS=15.
SCAN_EN_CORNERS ?= slow fast
SCAN_EN_CAPTURE_WAIT_NS ?= 40.0
SCAN_EN_SHIFT_WAIT_NS ?= 40.0
SCAN_EN_LOW_NS ?= 160.0
SCAN_EN_ENV = $(CHECK_ENV) SCAN_EN_CAPTURE_WAIT_NS=$(SCAN_EN_CAPTURE_WAIT_NS) SCAN_EN_SHIFT_WAIT_NS=$(SCAN_EN_SHIFT_WAIT_NS) \
              SCAN_EN_LOW_NS=$(SCAN_EN_LOW_NS)

check-scan-enable: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for corner in $(SCAN_EN_CORNERS); do \
	  run=$(CHECK_DIR)/scan_enable_$$corner; \
	  rm -f $$run.rpt; \
	  $(SCAN_EN_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)_$$corner.spef CHECK_CORNER=$$corner \
	      CHECK_REPORT=$$run.rpt $(PNR) scripts/check_scan_enable.tcl >$$run.log 2>&1 || failed=1; \
	  if [ -s $$run.rpt ]; then cat $$run.rpt; else tail -5 $$run.log; fi; \
	done; \
	exit $$failed

# MEMORY PIN RESETS
# No register within two stages of a u_coef or u_store pin may reset or set asynchronously. The routed
# netlist is checked once the layout has written it, and the synthesized one before that.
SRAM_PIN_NETLIST ?= $(if $(wildcard $(BUILD)/layout/final.v),$(BUILD)/layout/final.v,$(BUILD)/synth/$(TOP).v)
SRAM_PIN_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_PIN_CHECK = python3 scripts/check_sram_pins.py $(addprefix --liberty ,$(SRAM_PIN_LIBS))
SRAM_PIN_CASE_DIR := $(CHECK_DIR)/sram_pin_cases

check-sram-pins:
	mkdir -p $(CHECK_DIR)
	$(SRAM_PIN_CHECK) $(SRAM_PIN_NETLIST) --top $(TOP) --wrapper u_coef --wrapper u_store 2>&1 \
	    | tee $(CHECK_DIR)/sram_pins.log

# Each case must end with its exit status and print its line
check-sram-pins-cases:
	rm -rf $(SRAM_PIN_CASE_DIR)
	python3 tests/cases/sram_pin_cases.py $(SRAM_PIN_CASE_DIR)
	@while IFS=$$'\t' read -r name expected line; do \
	  status=0; \
	  $(SRAM_PIN_CHECK) $(SRAM_PIN_CASE_DIR)/$$name.v --top sram_pin_case --wrapper u_store \
	      >$(SRAM_PIN_CASE_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne $$expected ]; then echo "$$name: exit $$status, expected $$expected"; exit 1; fi; \
	  grep -F -- "$$line" $(SRAM_PIN_CASE_DIR)/$$name.log || { echo "$$name: no line '$$line'"; exit 1; }; \
	done <$(SRAM_PIN_CASE_DIR)/cases.txt
	@echo "memory pin cases: each ended as expected"

# BAD INPUTS
# Every check must fail on a layout or GDS spoiled in one respect, with the line of the target spoiled. The
# floorplan check must pass on the layout's own DEF, and fail on the outline when that DEF is checked as the
# other layout's.
# The clock check must pass with loose targets and fail with one target tightened, a slew limit set or on the
# placed DEF, whose leaf nets have no routed wires. The scan enable check must fail with a short tester wait,
# a short capture and a slow scan_en tree.
CASE_DIR := $(CHECK_DIR)/cases

check-cases: $(FLOORPLAN_DEF) $(FINAL_DEF)
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	$(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(PNR) scripts/check_floorplan.tcl >$(CASE_DIR)/own_layout.log 2>&1 || { grep '^FAIL' $(CASE_DIR)/own_layout.log; exit 1; }
	python3 tests/cases/make_layout_cases.py $(LAYOUT) $(FLOORPLAN_DEF) $(SCAN_CHAINS) $(CASE_DIR) $(FINAL_DEF)
	while read name layout def chains target; do \
	  if $(CHECK_ENV) CHECK_LAYOUT=$$layout CHECK_DEF=$$def SCAN_CHAINS=$$chains $(PNR) scripts/check_floorplan.tcl \
	      >$(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$target " $(CASE_DIR)/$$name.log || { echo "$$name: no failure of $$target"; exit 1; }; \
	done <$(CASE_DIR)/cases.txt
	$(PYTHON_EXE) tests/cases/make_gds_cases.py $(CASE_DIR)
	$(PYTHON_EXE) scripts/check_gds.py $(CASE_DIR)/clean.gds
	! $(PYTHON_EXE) scripts/check_gds.py $(CASE_DIR)/topmetal2.gds
	$(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FINAL_DEF) CHECK_MODE=func CHECK_CORNER=slow CORE_SKEW_NS=100 AFE_SKEW_NS=100 \
	    CORE_INSERTION_NS=100 AFE_INSERTION_NS=100 LEAF_WIRE_AIM_UM=100000 $(PNR) scripts/check_clocks.tcl \
	    >$(CASE_DIR)/clocks_loose.log 2>&1
	! $(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FINAL_DEF) CHECK_MODE=func CHECK_CORNER=slow CORE_SKEW_NS=100 AFE_SKEW_NS=0.001 \
	    CORE_INSERTION_NS=100 AFE_INSERTION_NS=100 $(PNR) scripts/check_clocks.tcl >$(CASE_DIR)/clocks_tight.log 2>&1
	grep -E '^func +slow +afe .* FAIL$$' $(CASE_DIR)/clocks_tight.log
	! $(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FINAL_DEF) CHECK_MODE=func CHECK_CORNER=slow CORE_SKEW_NS=100 AFE_SKEW_NS=100 \
	    CORE_INSERTION_NS=100 AFE_INSERTION_NS=100 CHECK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
	    $(PNR) scripts/check_clocks.tcl >$(CASE_DIR)/clocks_slew.log 2>&1
	grep -E 'clock-path slew: .* FAIL$$' $(CASE_DIR)/clocks_slew.log
	! $(CHECK_ENV) CHECK_LAYOUT=$(LAYOUT) CHECK_DEF=$(FLOORPLAN_DEF) CHECK_MODE=func CHECK_CORNER=slow CORE_SKEW_NS=100 AFE_SKEW_NS=100 \
	    CORE_INSERTION_NS=100 AFE_INSERTION_NS=100 $(PNR) scripts/check_clocks.tcl >$(CASE_DIR)/clocks_placed.log 2>&1
	grep -E '^func +slow +core .* unrouted +FAIL$$' $(CASE_DIR)/clocks_placed.log
	! $(SCAN_EN_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)_slow.spef CHECK_CORNER=slow \
	    SCAN_EN_SHIFT_WAIT_NS=15 $(PNR) scripts/check_scan_enable.tcl >$(CASE_DIR)/scan_enable_wait.log 2>&1
	grep -E '^slow +rise +core .* FAIL$$' $(CASE_DIR)/scan_enable_wait.log
	! $(SCAN_EN_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)_slow.spef CHECK_CORNER=slow \
	    CHECK_EXTRA_SDC=tests/cases/scan_en_late.sdc $(PNR) scripts/check_scan_enable.tcl >$(CASE_DIR)/scan_enable_late.log 2>&1
	grep -E '^slow +fall +ring .* FAIL$$' $(CASE_DIR)/scan_enable_late.log
	! $(SCAN_EN_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF)_slow.spef CHECK_CORNER=slow \
	    SCAN_EN_LOW_NS=30 $(PNR) scripts/check_scan_enable.tcl >$(CASE_DIR)/scan_enable_low.log 2>&1
	grep -E '^slow +low time afe: .* FAIL$$' $(CASE_DIR)/scan_enable_low.log
	@echo "check cases: every bad input failed"

# TEST DOCUMENT
# The chain table, scan enable figures and bench results of doc/test.rst, renewed on the current layout.
# The derivative's have blocks of their own, named with -tall.
# LAYOUT_COMMIT names the commit that the layout was built from.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

test-doc: check-scan-enable sim-scan sim-capture-final
	python3 scripts/test_doc.py doc/test.rst --chains $(SCAN_CHAINS) \
	    --scan-enable $(CHECK_DIR)/scan_enable_slow.rpt $(CHECK_DIR)/scan_enable_fast.rpt \
	    --benches $(SIMS_DIR)/scan/sim.log $(SIMS_DIR)/capture_final/sim.log --layout-commit $(LAYOUT_COMMIT) \
	    $(if $(filter tall,$(LAYOUT)),--suffix=-tall)

# REPORTS ON THE ROUTED LAYOUT
# The worst data-net and clock-path slews against the limits of the SDC, in each mode and corner, with
# the count of data nets above the repair aim and above the last delay-table point but one. One session
# for each mode and corner, with the SPEF and Liberty of that corner. SLEW_LAYOUT takes a DEF or a
# database, and SLEW_EXTRA_SDC is read after the mode's constraints.
SLEW_LAYOUT ?= $(LAYOUT_DIR)/final.odb
SLEW_SPEF ?= $(FINAL_SPEF)
SLEW_MODES ?= func shift capture
SLEW_CORNERS ?= slow fast
SLEW_AIM_NS ?= 1.0
SLEW_EXTRA_SDC ?=
SLEW_ENV = $(CHECK_ENV) SLEW_LAYOUT=$(SLEW_LAYOUT) SLEW_AIM_NS=$(SLEW_AIM_NS)

.PHONY: report-slews report-slews-case spare-distance

report-slews: $(SLEW_LAYOUT) $(foreach corner,$(SLEW_CORNERS),$(SLEW_SPEF)_$(corner).spef)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/slews_summary.txt
	failed=0; \
	for mode in $(SLEW_MODES); do \
	  for corner in $(SLEW_CORNERS); do \
	    run=$(CHECK_DIR)/slews_$${mode}_$$corner; \
	    rm -f $$run.rpt; \
	    start=$$(date +%s.%N); \
	    status=0; \
	    $(SLEW_ENV) SLEW_SPEF=$(SLEW_SPEF)_$$corner.spef SLEW_MODE=$$mode SLEW_CORNER=$$corner \
	        SLEW_EXTRA_SDC=$(SLEW_EXTRA_SDC) SLEW_REPORT=$$run.rpt $(PNR) scripts/report_slews.tcl >$$run.log 2>&1 || status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	    if [ -s $$run.rpt ]; then cat $$run.rpt; else tail -5 $$run.log; fi; \
	    summary=$$(grep -s '^summary ' $$run.rpt || true); \
	    if [ $$status -ne 0 ] || [ -z "$$summary" ]; then failed=1; fi; \
	    if [ -z "$$summary" ]; then \
	      echo "$$mode $$corner FAIL: the session ended with status $$status and no summary"; \
	      summary="summary $$mode $$corner none none none none - - FAIL"; \
	    fi; \
	    echo "$$summary $$seconds" >>$(CHECK_DIR)/slews_summary.txt; \
	  done; \
	done; \
	echo; \
	awk 'BEGIN {printf "%-8s %-6s %10s %8s %9s %11s %8s %10s %7s  %s\n", "mode", "corner", "worst data", "margin", \
	         "data over", "worst clock", "margin", "clock over", "time s", "result"} \
	     {printf "%-8s %-6s %10s %8s %9s %11s %8s %10s %7s  %s\n", $$2, $$3, $$4, $$5, $$8, $$6, $$7, $$9, $$11, $$10}' \
	    $(CHECK_DIR)/slews_summary.txt | tee $(CHECK_DIR)/slews.rpt; \
	if [ $$failed -ne 0 ]; then echo "slew report: FAIL" | tee -a $(CHECK_DIR)/slews.rpt; exit 1; fi; \
	echo "slew report: PASS" | tee -a $(CHECK_DIR)/slews.rpt

# The report must pass with both limits raised far above the layout, and fail on the data limit once an
# extra line lowers it below every data net
SLEW_CASE_DIR := $(CHECK_DIR)/slew_cases
SLEW_CASE_ENV = $(SLEW_ENV) SLEW_SPEF=$(SLEW_SPEF)_slow.spef SLEW_MODE=func SLEW_CORNER=slow

report-slews-case: $(SLEW_LAYOUT) $(SLEW_SPEF)_slow.spef
	mkdir -p $(SLEW_CASE_DIR)
	$(SLEW_CASE_ENV) SLEW_EXTRA_SDC=tests/cases/slew_loose.sdc $(PNR) scripts/report_slews.tcl \
	    >$(SLEW_CASE_DIR)/slews_loose.log 2>&1
	grep -E '^summary func slow .* PASS$$' $(SLEW_CASE_DIR)/slews_loose.log
	! $(SLEW_CASE_ENV) SLEW_EXTRA_SDC=tests/cases/slew_tight.sdc $(PNR) scripts/report_slews.tcl \
	    >$(SLEW_CASE_DIR)/slews_tight.log 2>&1
	grep -E '^func +slow +data slew: .* limit 0\.050 ns, .* FAIL$$' $(SLEW_CASE_DIR)/slews_tight.log
	@echo "slew report case: passed with loose limits and failed on the lowered data limit"

# Distance from every register of a domain to the nearest spare group of that domain. SPARES_USED names a
# file of spare instances already taken by an ECO, one a line.
DEF ?= $(LAYOUT_DIR)/final.def
SPARES_USED ?=

spare-distance: $(DEF) $(SPARES_USED)
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_distance.py $(DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) | tee $(CHECK_DIR)/spare_distance.log

# The SRAM reads of each mode: the clock pin's lead over its edge registers at slow and fast, its slew,
# the read's setup at slow over its periods and hold at fast, and the clock cells that launch and capture
# do not share. A read under READS_MIN_SLACK_NS of setup fails, and so does a read of READS_EXPECTED that
# the layout lacks.
READS_MODES ?= func capture
READS_MIN_SLACK_NS ?= 0.30
READS_EXPECTED ?= g_ref[0].u_ref.u_mem/A g_ref[1].u_ref.u_mem/A g_ref[2].u_ref.u_mem/A g_ref[3].u_ref.u_mem/A \
                  g_ref[4].u_ref.u_mem/A g_ref[5].u_ref.u_mem/A u_buf0.u_mem/B u_buf1.u_mem/B u_buf2.u_mem/B \
                  u_buf3.u_mem/B u_store.u_mem/A u_coef.u_mem/A
READS_EXTRA_SDC ?=
READS_ENV = $(CHECK_ENV) READS_LAYOUT=$(LAYOUT_DIR)/final.odb READS_SPEF_DIR=$(dir $(FINAL_SPEF)) \
            READS_SPEF_NAME=$(notdir $(FINAL_SPEF)) READS_MIN_SLACK_NS=$(READS_MIN_SLACK_NS)
.PHONY: report-reads report-reads-cases

report-reads: $(LAYOUT_DIR)/final.odb $(FINAL_SPEF)_slow.spef $(FINAL_SPEF)_fast.spef
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for mode in $(READS_MODES); do \
	  log=$(CHECK_DIR)/reads_$$mode.log; \
	  $(READS_ENV) READS_MODE=$$mode READS_EXPECTED='$(READS_EXPECTED)' READS_EXTRA_SDC=$(READS_EXTRA_SDC) \
	      $(PNR) scripts/sram_reads.tcl >$$log 2>&1 || failed=1; \
	  if grep -q '^reads:' $$log; then sed -n '/^reads:/,$$p' $$log; else tail -5 $$log; failed=1; fi; \
	done; \
	exit $$failed

# The report must fail on a read that the layout lacks and on reads held to a late capture
READS_CASE_DIR := $(CHECK_DIR)/reads_cases

report-reads-cases: $(LAYOUT_DIR)/final.odb $(FINAL_SPEF)_slow.spef $(FINAL_SPEF)_fast.spef
	mkdir -p $(READS_CASE_DIR)
	! $(READS_ENV) READS_MODE=func READS_EXPECTED='$(READS_EXPECTED) u_buf4.u_mem/B' \
	    $(PNR) scripts/sram_reads.tcl >$(READS_CASE_DIR)/missing.log 2>&1
	grep -E '^u_buf4\.u_mem/B: .* FAIL$$' $(READS_CASE_DIR)/missing.log
	! $(READS_ENV) READS_MODE=func READS_EXPECTED='$(READS_EXPECTED)' READS_EXTRA_SDC=tests/cases/reads_late.sdc \
	    $(PNR) scripts/sram_reads.tcl >$(READS_CASE_DIR)/late.log 2>&1
	grep -E '^u_coef\.u_mem +A .* FAIL ' $(READS_CASE_DIR)/late.log
	grep -E '^reads: .* FAIL$$' $(READS_CASE_DIR)/late.log
	@echo "read report cases: the missing read and the late reads failed"

# SUPPLY STRAP DROP
# The worst drop along the TopMetal1 supply straps when the top crosses them with TopMetal2 at each pitch of
# STRAP_PITCHES (um), and when it feeds them from one end only. The current of STRAP_POWER_MW is spread
# evenly over the straps of a rail and along each strap. With LAYOUT=tall the DEF is that of the tall layout,
# and STRAP_POWER_MW should then be the power of its own sign-off run.
STRAP_DEF ?= $(FINAL_DEF)
STRAP_PITCHES ?= 100 200 400 800
STRAP_POWER_MW ?= 42.3
STRAP_SUPPLY_V ?= 1.2
.PHONY: strap-drop

strap-drop: $(STRAP_DEF)
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/strap_drop.py $(STRAP_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(addprefix --pitch ,$(STRAP_PITCHES)) --power-mw $(STRAP_POWER_MW) --supply-v $(STRAP_SUPPLY_V) \
	    | tee $(CHECK_DIR)/strap_drop.log
