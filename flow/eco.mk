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

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
