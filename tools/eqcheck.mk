# EQUIVALENCE
# The routed netlist is checked once the layout has written it, and the synthesized one before that
NETLIST ?= $(if $(wildcard $(BUILD)/layout/final.v),$(BUILD)/layout/final.v,$(BUILD)/synth/$(TOP).v)
EQCHECK_CPUS ?= 0-3
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

# The checker refuses a path through a link and inputs in its own folder. It therefore runs in the real
# folder behind build/, with its inputs one level down.
EQCHECK_DIR := $(shell realpath -m $(BUILD))/eqcheck
EQCHECK_INPUTS := $(EQCHECK_DIR)/in

EQCHECK_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The RTL ties scan_out to 0 and the layout drives it from the chains, so both sides lose the port
EQCHECK_REMOVED_PORTS := scan_out

# The stages of the last synthesis only guide the search, so a check of the routed netlist can use them too
EQCHECK_HINTS = $(wildcard $(BUILD)/synth/stages)

.PHONY: equivalence

equivalence:
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQCHECK_INPUTS) $(addprefix $(EQCHECK_DIR)/,job.yaml report.json eqcheck.out eqcheck.log status.txt)
	mkdir -p $(EQCHECK_INPUTS)

# Reference and netlist
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
	    --findings $(EQCHECK_INPUTS)/ref.findings -o $(EQCHECK_INPUTS)/ref.v $(RTL_FILES) >$(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/eqcheck/remove_ports.py $(NETLIST) $(EQCHECK_INPUTS)/net.v --top $(TOP) \
	    $(addprefix --port ,$(EQCHECK_REMOVED_PORTS))
	$(if $(EQCHECK_HINTS),cp -r $(EQCHECK_HINTS) $(EQCHECK_INPUTS)/stages)

# Job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQCHECK_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, afe_clk, ring_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0, test_occ_core: 0, test_occ_afe: 0}"; \
	  $(if $(EQCHECK_HINTS),echo "hints: ['in/stages']";) \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } >$(EQCHECK_DIR)/job.yaml

# Check
# Only exit 0 passes. A real difference can also end as 2 (no answer), so that fails too.
	@echo "eqcheck: $(NETLIST) against the RTL, log in $(EQCHECK_DIR)/eqcheck.out"
	@cd $(EQCHECK_DIR); start=$$(date +%s); status=0; \
	taskset -c $(EQCHECK_CPUS) $(EQCHECK) --config job.yaml >eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis' eqcheck.out | cut -c1-400 || true; \
	echo "eqcheck: $(NETLIST), exit $$status, $$(( $$(date +%s) - start )) s" | tee status.txt; \
	test $$status -eq 0
