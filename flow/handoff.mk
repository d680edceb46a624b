# HAND-OFF VIEWS
# Views of the finished layout for chip integration, written into $(HANDOFF_DIR). HANDOFF_SOURCE names the
# folder of final.odb, final.gds, pin_order.txt and scan_chains.txt, so that a copy of a layout can be taken.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE ?= $(LAYOUT_DIR)
HANDOFF_CPUS ?= 0-3
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _pg.v _slow.spef _fast.spef _model.sdc)
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib \
                 $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt \
                 $(patsubst constraints/%,$(HANDOFF_DIR)/constraints/%,$(SDC_FILES))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# COPIES
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_SOURCE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/%: $(HANDOFF_SOURCE)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLISTS AND PARASITICS
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_SOURCE)/final.odb flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_DIR)
	start=$$(date +%s); $(HANDOFF_ENV) HANDOFF_STEP=layout taskset -c $(HANDOFF_CPUS) $(PNR) flow/handoff.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/layout.log; \
	echo "hand-off layout took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/layout.log

# TIMING MODELS
# One session for each corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_model.sdc flow/handoff.tcl
	start=$$(date +%s); $(HANDOFF_ENV) HANDOFF_STEP=$* taskset -c $(HANDOFF_CPUS) $(PNR) flow/handoff.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/$*.log; \
	echo "hand-off $* took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/$*.log
