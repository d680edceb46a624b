# LAYOUT
# Each stage reads the database of the one before from $(LAYOUT_DIR) and writes its own there.
# A stage is redone when the content of its inputs or its settings change (scripts/stamp.sh).
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT_SDC := constraints/func.sdc

# Scan flops are swapped in the pdn stage and stitched in the place stage
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
PLACE_DENSITY ?= 0.6

# Each outline has its own floorplan script, and both share the procedures of floorplan_common.tcl
FLOORPLAN_TCL := $(if $(filter tall,$(LAYOUT)),flow/floorplan_tall.tcl,flow/floorplan.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

LAYOUT_ENV = TOP=$(TOP) CORE_PERIOD_NS=$(CORE_PERIOD_NS) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
             FUNC_SDC=$(LAYOUT_SDC) KIT_REF=$(KIT_REF) MACROS="$(MACROS)" PLATFORM_DIR=$(PLATFORM_DIR) \
             SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) \
             PLACE_DENSITY=$(PLACE_DENSITY) LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS)

# TREE AND REPAIR SETTINGS
# A spare group farther than SPARE_REACH um from every register of its domain moves towards the nearest
# of them, because a lone group gets a tree branch of its own that is longer than its neighbours'.
SPARE_REACH ?= 40

# The builder left gated banks on leaves with up to 600 um of wire (733 um core and 959 um afe in the base),
# so a leaf whose registers span more than LEAF_SPAN_UM (width plus height) is split in two
LEAF_SPAN_UM ?= 300

# The repair after routing holds every tree pin below TREE_SLEW_AIM, since resized late leaves loaded
# their branch drivers until the leaf inputs read 0.397 ns at slow
TREE_SLEW_AIM ?= 0.26

# The latest arrival over every scene is shift mode's wherever scan_clk reaches the core later than
# core_clk does in func, so late leaves are read in the func scene at slow
LATE_LEAF_SCENE ?= slow

# A far sink of a control tree drove 2.5 mm of wire, and the nets under case analysis were never repaired
REPAIR_CASE_NETS ?= 1

# Late leaves are judged in func against the capture aims less each layout's capture path through the
# OCC. At 144 MHz that path is 0.08 ns (core) and 0.05 ns (afe) longer than func in the base, on aims
# of 2.88 and 2.58 ns, and 0.33 and 0.06 ns longer in the derivative, on aims of 2.85 and 2.55 ns.
ifeq ($(LAYOUT),tall)
INSERTION_AIMS ?= core_clk 2.52 afe_clk 2.49
else
INSERTION_AIMS ?= core_clk 2.80 afe_clk 2.53
endif

# SRAM reads whose clock pin leads its edge registers by one leaf, as macro pattern and port. The base keeps
# the lead of release 1.3 on the tables, u_store and u_coef: with those pins balanced, every core sink came
# about 0.29 ns later and core insertion read 3.059 ns in capture at slow. In the derivative a leading table
# pin was the earliest core sink, 0.69 ns ahead of the latest register, so every pin there is balanced.
ifeq ($(LAYOUT),tall)
LEADING_READS ?=
else
LEADING_READS ?= RM_IHPSG13_1P_* A
endif

# The derivative's scan_en port sits at the south-west corner of a die 2.3 mm tall, so a last tree group
# out of the driver's reach gets a feed buffer there (flow/control_trees.tcl). The base's scan_en root
# reads 0.950 ns of slew at slow without it, and with it the base's latest core register moved from 2.972
# to 3.017 ns in capture at slow, over the 3.0 ns target, so the base keeps its roots at the driver.
ifeq ($(LAYOUT),tall)
TREE_ROOT_FEED ?= 1
else
TREE_ROOT_FEED ?= 0
endif

LAYOUT_ENV += SPARE_REACH=$(SPARE_REACH) LEAF_SPAN_UM=$(LEAF_SPAN_UM) TREE_SLEW_AIM=$(TREE_SLEW_AIM) \
              LATE_LEAF_SCENE=$(LATE_LEAF_SCENE) INSERTION_AIMS="$(INSERTION_AIMS)" REPAIR_CASE_NETS=$(REPAIR_CASE_NETS) \
              LEADING_READS="$(LEADING_READS)" TREE_ROOT_FEED=$(TREE_ROOT_FEED)

.PHONY: floorplan pdn place cts route repair finish gds

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.png
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
repair: $(LAYOUT_DIR)/repair.odb
finish: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.png
gds: $(LAYOUT_DIR)/final.gds

# STAMPS
# A stamp's recipe runs under make -n and -q too (the + prefix), so that make reads the stamp's date
# afterwards and judges the stage as a run would. Without it make took every stamp as rewritten and listed
# every stage from synthesis on. Under -n a stage after one that is listed is judged by the database it
# has now, which the listed stage may still change.
$(LAYOUT_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' $(FLOORPLAN_TCL) flow/floorplan_common.tcl $(LAYOUT_NETLIST) $(SDC_FILES)

$(LAYOUT_DIR)/pdn.stamp: $(LAYOUT_DIR)/floorplan.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/pdn.tcl $(SCAN_SWAP_TCL) $<

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/pdn.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/place.tcl flow/spare_cells.tcl $(SCAN_STITCH_TCL) $(SDC_FILES) $<

$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/place.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/cts.tcl flow/control_trees.tcl flow/timing.tcl flow/report.tcl $(LAYOUT_TOOL_OPTIONS) $(SDC_FILES) $<

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/route.tcl flow/timing.tcl flow/report.tcl $(SDC_FILES) $<

$(LAYOUT_DIR)/repair.stamp: $(LAYOUT_DIR)/route.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/repair.tcl flow/timing.tcl flow/report.tcl $(LAYOUT_TOOL_OPTIONS) $(SDC_FILES) $<

$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/repair.odb FORCE
	+@$(STAMP) $@ '$(LAYOUT_ENV)' flow/finish.tcl flow/timing.tcl flow/report.tcl $(SDC_FILES) $<

# STAGES
# Each stage's rule names every file that its script writes, so that make sees the DEF and netlist change
# with the database in the same run. A product named on a rule without a recipe kept its old date, and the
# GDS of the previous layout survived a rebuild.
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) $(FLOORPLAN_TCL) 2>&1 | tee $(LAYOUT_DIR)/floorplan.log; \
	echo "floorplan took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/floorplan.log
	cp -p $< $<.built

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/pdn.log; \
	echo "pdn took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/pdn.log
	cp -p $< $<.built

# The scan listing is written only when chains are stitched. Named on a layout without chains, it stays
# older than the stamp and the stage is redone by every call.
PLACE_PRODUCTS := $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(if $(SCAN_STITCH_TCL),$(LAYOUT_DIR)/scan_chains.txt)

$(PLACE_PRODUCTS) &: $(LAYOUT_DIR)/place.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log; \
	echo "place took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/place.log
	cp -p $< $<.built

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def &: $(LAYOUT_DIR)/cts.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log; \
	echo "cts took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/cts.log
	cp -p $< $<.built

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def &: $(LAYOUT_DIR)/route.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log; \
	echo "route took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/route.log
	cp -p $< $<.built

$(LAYOUT_DIR)/repair.odb $(LAYOUT_DIR)/repair.def &: $(LAYOUT_DIR)/repair.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/repair.tcl 2>&1 | tee $(LAYOUT_DIR)/repair.log; \
	echo "repair took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/repair.log
	cp -p $< $<.built

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/final.stamp
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/finish.log; \
	echo "finish took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/finish.log
	cp -p $< $<.built

# GDS
# KLayout streams the final DEF with the kit's cell and SRAM layouts and its own layer map
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(LAYOUT_ENV) klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LAYOUT_DIR)/gds.log

# PICTURES
# The picture is drawn by openroad from the DEF, since it cannot read the router's database
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=$* PICTURE_WIDTH=2000 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/$*_picture.log

# The routed layout with the spare cells marked, committed under runs/
.PHONY: spares-picture
spares-picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=final PICTURE_WIDTH=720 PICTURE_SPARES=1 PICTURE_FILE=runs/spares.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/spares_picture.log

# The README's small picture of the routed layout, committed under runs/, and the derivative's beside it
LAYOUT_PICTURE := runs/layout$(if $(filter tall,$(LAYOUT)),_tall).png

.PHONY: picture
picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=final PICTURE_WIDTH=720 PICTURE_FILE=$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/readme_picture.log
