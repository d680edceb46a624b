# TOOLS
SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
OPENROAD ?= openroad -threads $(PNR_THREADS) -no_splash -exit
SIM ?= poppy
EQCHECK ?= eqcheck

# LAYOUT
# Options of the layout tool's own, which the flow's OpenROAD scripts append
LAYOUT_TOOL_OPTIONS := tools/pnr_options.tcl

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES)

# The script writes the netlist and its reports into the folder that it is given, with the log beside them.
# The flat build is the one that layout takes, and the units build only counts cells per unit.
define SYNTH_RECIPE
$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_THREADS) $(TOP) flat $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

define SYNTH_UNITS_RECIPE
$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_UNITS_DIR) $(SYNTH_THREADS) $(TOP) units $(RTL_FILES) >$(SYNTH_UNITS_DIR)/synth.log 2>&1
endef

# A new tool version or command line redoes synthesis, as changed inputs do
SYNTH_SETTINGS = $(shell $(SYNTH) --version) PDK_ROOT=$(PDK_ROOT) CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(SYNTH_RECIPE)

# SIMULATION
# Four-state netlist and RTL runs without timing checks, because the SRAM
# models' zero-delay checks would fire
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(2) -f $(1) $(3)

# The kit's SRAM models in their behavioural form, which the top-level bench needs
SIM_FUNCTIONAL = -DFUNCTIONAL

# $(call SIM_RANDOM_START,N): every instance of the top starts from two-state values drawn from seed N
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(TOP)
include tools/eqcheck.mk
