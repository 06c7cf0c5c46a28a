# LAYOUT
# Each stage reads the previous stage's database and writes its own database and DEF. A stage
# is redone when the content of its inputs or settings changes.
LAYOUT_SETUP := flow/setup.tcl $(LEF_FILES) $(LIB_SLOW)

# Runs one stage's script, keeping its log beside its results. A fourth argument sets variables
# for that stage alone.
layout_stage = mkdir -p $(1) && $(4) $(LAYOUT_RUN) $(2) > $(1)/$(3).log 2>&1 || { tail -n 20 $(1)/$(3).log; exit 1; }

.PHONY: floorplan pdn place floorplan-rules layout-image unit-image

# FLOORPLAN
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	@$(call update_hash,$@,$(NETLIST) $(SDC) $(LAYOUT_SETUP) $(OUTLINE_FILE) flow/floorplan.tcl flow/scan_swap.tcl flow/spare_cells.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call layout_stage,$(FLOORPLAN_DIR),flow/floorplan.tcl,floorplan)
	grep -E '^(FLOORPLAN|REGION|SCAN|SPARE)' $(FLOORPLAN_DIR)/floorplan.log

# POWER GRID
pdn: $(PDN_DIR)/$(TOP).odb

$(PDN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(FLOORPLAN_DIR)/$(TOP).odb $(LAYOUT_SETUP) $(OUTLINE_FILE) flow/power_grid.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS))

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/inputs.sha
	$(call layout_stage,$(PDN_DIR),flow/power_grid.tcl,power_grid)

# PLACEMENT
place: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/inputs.sha: $(PDN_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(PDN_DIR)/$(TOP).odb $(SDC) $(LAYOUT_SETUP) flow/place.tcl $(OUTLINE_FILE) flow/scan_stitch.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(call layout_stage,$(PLACE_DIR),flow/place.tcl,place)
	grep -E '^(SCAN|SPARE|BLOCKAGE|DENSITY|CLASS|worst slack|tns)' $(PLACE_DIR)/place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACE_DIR)/$(TOP).odb

# CONGESTION
# A global route of the placed design, outside the flow, with overflow by layer, the congested
# edges and the slack on the routes. Floorplans are compared with it before the clock tree.
CONGESTION_DIR := $(BUILD)/congestion
export CONGESTION_DIR

.PHONY: congestion
congestion: $(PLACE_DIR)/$(TOP).odb
	$(call layout_stage,$(CONGESTION_DIR),flow/congestion.tcl,congestion)
	grep -E -A 14 'Final congestion report' $(CONGESTION_DIR)/congestion.log
	grep -E '^(worst slack|tns)|Total wirelength' $(CONGESTION_DIR)/congestion.log

# FLOORPLAN RULES
# The placed design and the flow's settings against the floorplan and scan targets
floorplan-rules: $(PLACE_DIR)/$(TOP).odb
	CHECK_DEF=$(PLACED_DEF) FLOW_SCRIPTS=flow openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 \
	  | tee $(PLACE_DIR)/floorplan_rules.log

# STAGES AFTER PLACEMENT
# These time setup at SS and hold at FF. Hold repair also sees the scan shift paths, since
# scan_en is left free.
export CTS_DIR := $(BUILD)/cts
export ROUTE_DIR := $(BUILD)/route
export ECO_DIR := $(BUILD)/eco
export FINAL_DIR := $(BUILD)/final
LATE_SETUP := flow/corners.tcl $(LEF_FILES) $(LIB_SLOW) $(LIB_FAST)

.PHONY: cts route eco final

# CLOCK TREE
cts: $(CTS_DIR)/$(TOP).odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(PLACE_DIR)/$(TOP).odb $(SDC) $(LATE_SETUP) flow/cts.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	$(call layout_stage,$(CTS_DIR),flow/cts.tcl,cts,SCAN_EN_FREE=1)
	grep -E '^(CLOCK|worst slack|tns)' $(CTS_DIR)/cts.log

# ROUTING
route: $(ROUTE_DIR)/$(TOP).odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(CTS_DIR)/$(TOP).odb $(SDC) $(LATE_SETUP) flow/route.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	$(call layout_stage,$(ROUTE_DIR),flow/route.tcl,route,SCAN_EN_FREE=1)
	grep -E '^(CLOCK|worst slack|tns)' $(ROUTE_DIR)/route.log

# ECO AND FINAL DATABASE
# The ECO repairs what is left after routing, and only then changes the layout. Its rerouted
# nets can come out longer than the repair assumed, so it runs twice, the second time on the
# first one's database and extraction. Each pass writes a database, DEF, netlist, constraints
# and parasitics, the second one the final files.
eco: $(FINAL_DIR)/$(TOP).odb

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(ROUTE_DIR)/$(TOP).odb $(SDC) $(SDC_SHIFT) $(LATE_SETUP) flow/eco.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	$(call layout_stage,$(ECO_DIR),flow/eco.tcl,eco,SCAN_EN_FREE=1 ECO_INPUT_DIR=$(ROUTE_DIR) ECO_OUTPUT_DIR=$(ECO_DIR))
	grep -E '^(ECO|worst slack|tns)' $(ECO_DIR)/eco.log

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(ECO_DIR)/$(TOP).odb $(SDC) $(SDC_SHIFT) $(LATE_SETUP) flow/eco.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha
	$(call layout_stage,$(FINAL_DIR),flow/eco.tcl,eco,SCAN_EN_FREE=1 ECO_INPUT_DIR=$(ECO_DIR) ECO_OUTPUT_DIR=$(FINAL_DIR))
	grep -E '^(ECO|CLOCK|worst slack|tns)' $(FINAL_DIR)/eco.log

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb

# GDS
PYTHON_EXE ?= python3

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/$(TOP).def $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	grep '^GDS' $(FINAL_DIR)/gds.log

final: $(FINAL_DIR)/$(TOP).gds

# LAYOUT PICTURE
# The picture in the README is drawn from the final routed DEF at its own size, with the routing
# hidden and the clock gates highlighted, and committed with a small palette.
layout-image: $(FINAL_DIR)/$(TOP).odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DIR)/$(TOP).def IMAGE_PNG=$(abspath $(FINAL_DIR))/layout.png IMAGE_WIDTH=600 \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(FINAL_DIR)/image.log; exit 1; }
	grep '^IMAGE' $(FINAL_DIR)/image.log
	convert $(FINAL_DIR)/layout.png -strip -colors 16 PNG8:doc/layout_release_3_1.png

# UNIT PICTURE
# The final placement coloured by unit, with the main data flows and a legend. The script prints
# where each unit and pin set lies and writes the arrows and legend from those positions. The
# rule doubles the picture's levels, which brings the viewer's dim highlights to the legend's
# colours, and then draws them. The drawing is passed as an argument, because ImageMagick's
# default policy refuses to read a drawing from a file given as @file. Another DEF, such as a
# placed one, can be drawn by naming it and the picture.
IMAGE_DIR := $(BUILD)/image
UNIT_IMAGE_DEF ?= $(FINAL_DIR)/$(TOP).def
UNIT_IMAGE_PNG ?= doc/placement_units_release_3_1.png

unit-image: $(UNIT_IMAGE_DEF)
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(UNIT_IMAGE_DEF) IMAGE_PNG=$(abspath $(IMAGE_DIR))/units.png \
	  IMAGE_DRAWING=$(IMAGE_DIR)/units.mvg IMAGE_WIDTH=640 \
	  openroad -threads $(THREADS) -exit -no_init -no_splash flow/unit_image.tcl > $(IMAGE_DIR)/unit_image.log 2>&1 || { tail -n 20 $(IMAGE_DIR)/unit_image.log; exit 1; }
	grep '^IMAGE' $(IMAGE_DIR)/unit_image.log
	convert $(IMAGE_DIR)/units.png -level 0%,50% -draw "$$(cat $(IMAGE_DIR)/units.mvg)" -strip +dither -colors 32 PNG8:$(UNIT_IMAGE_PNG)
