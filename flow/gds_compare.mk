# GDS LAYERS OF THE METAL-ONLY ECO
# Release 1.2 must reuse every mask below Metal1 of release 1.1. The GDS files are read as they are and are
# no prerequisites, so that a comparison never starts a layout run. A missing file fails the comparison.
GDS_BEFORE ?= $(BUILD)/layout/final.gds
GDS_AFTER ?= $(BUILD)/eco/layout/eco.gds
GDS_COMPARE = $(PYTHON_EXE) scripts/compare_gds.py --top $(TOP)
GDS_LAYER_CASE_DIR := $(CHECK_DIR)/cases/gds_layers

.PHONY: check-gds-layers check-gds-layers-case

check-gds-layers:
	mkdir -p $(CHECK_DIR)
	$(GDS_COMPARE) $(GDS_BEFORE) $(GDS_AFTER) --table $(CHECK_DIR)/gds_layers.rst 2>&1 | tee $(CHECK_DIR)/gds_layers.log

# BAD INPUT
# GDS_AFTER against a copy of itself with one filler moved by one site, so that the move is the only
# difference. The comparison must end with status 1, name the cell placements and list the filler's two places.
check-gds-layers-case:
	rm -rf $(GDS_LAYER_CASE_DIR)
	mkdir -p $(GDS_LAYER_CASE_DIR)
	$(PYTHON_EXE) tests/cases/move_filler.py $(GDS_AFTER) $(GDS_LAYER_CASE_DIR)/moved_filler.gds --top $(TOP) \
	    --expected $(GDS_LAYER_CASE_DIR)/expected.txt
	@log=$(GDS_LAYER_CASE_DIR)/moved_filler.log; status=0; \
	$(GDS_COMPARE) $(GDS_AFTER) $(GDS_LAYER_CASE_DIR)/moved_filler.gds \
	    --table $(GDS_LAYER_CASE_DIR)/moved_filler.rst >$$log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "moved filler: the comparison ended with status $$status"; tail -5 $$log; exit 1; fi; \
	grep -E '^FAIL gds layers  below Metal1 differ: .*cell placements' $$log \
	    || { echo "moved filler: no failure of the cell placements"; exit 1; }; \
	while read -r line; do \
	  grep -F -- "$$line" $$log || { echo "moved filler: no line '$$line'"; exit 1; }; \
	done <$(GDS_LAYER_CASE_DIR)/expected.txt
	@echo "gds layer case: the moved filler failed the comparison"
