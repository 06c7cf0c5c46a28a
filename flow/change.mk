# Outside the build: release 1.1's change runs with this file at commit 29c0d43 (make irq_enable).
# FUNCTIONAL CHANGES AFTER RELEASE
# A change to the released design is a patch in eco/ on a copy of the release source, and a
# scripted change of the release's final database. The release's own stages stay as they are.
# Each change is a goal of its own name, with its build in $(BUILD)/NAME, set in the Makefile.
.PHONY: $(CHANGES) change-source change-bench change-checks change-handoff

# PATCHED SOURCE
# The committed release files are copied and the patch applied; a patch that no longer
# applies stops here.
$(CHANGE_DIR)/source.sha: FORCE
	@$(call update_hash,$@,eco/$(CHANGE).patch $(CHANGE_RELEASE_FILES),)

$(CHANGE_SOURCE)/design.json: $(CHANGE_DIR)/source.sha
	@rm -rf $(CHANGE_SOURCE).new
	@mkdir -p $(CHANGE_SOURCE).new
	@cp --parents $(CHANGE_RELEASE_FILES) $(CHANGE_SOURCE).new
	patch -d $(CHANGE_SOURCE).new -p1 --forward --no-backup-if-mismatch < eco/$(CHANGE).patch
	rm -rf $(CHANGE_SOURCE)
	mv $(CHANGE_SOURCE).new $(CHANGE_SOURCE)

change-source: $(CHANGE_SOURCE)/design.json

# The sign-off configuration of a change reads this copy of design.json, whose paths name the
# patched files.
$(CHANGE_DIR)/design.json: $(CHANGE_SOURCE)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	  d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(CHANGE_SOURCE) $@

# PATCHED MODEL AND BENCH
# The patched reference model's self-test, then every run of the patched design.json, in two
# states and in four, as for the release.
change-bench: $(CHANGE_SOURCE)/design.json
	cd $(CHANGE_SOURCE) && python3 -m model.selftest
	$(MAKE) --no-print-directory sim SIM_DIR=$(CHANGE_DIR)/sim RTL_FILES="$(CHANGE_RTL_FILES)" \
	  BENCH_FILES="$(CHANGE_BENCH_FILES)" DESIGN_JSON=$(CHANGE_SOURCE)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script and settings, on the patched files.
$(CHANGE_SYNTH_DIR)/inputs.sha: $(CHANGE_SOURCE)/design.json FORCE
	@$(call update_hash,$@,$(CHANGE_RTL_FILES) $(SDC_FUNC) tools/synthesis.tcl,$(SYNTH_TOOL_VERSION) $(SYNTH_THREADS) $(VT_LIST) $(DONT_USE) $(CLOCK_GATE_CELL) $(LIB_SLOW))

# CONES
# The fan-in cones of the registers listed in eco/NAME.registers, as a patch for the layout tool
$(CHANGE_DIR)/cones.sha: $(CHANGE_NETLIST) $(FINAL_DIR)/$(TOP).v FORCE
	@$(call update_hash,$@,$(CHANGE_NETLIST) $(FINAL_DIR)/$(TOP).v eco/$(CHANGE).registers flow/eco_cones.py $(LEF_FILES),)

$(CHANGE_DIR)/cones.tcl: $(CHANGE_DIR)/cones.sha
	python3 flow/eco_cones.py --netlist $(CHANGE_NETLIST) --start $(FINAL_DIR)/$(TOP).v \
	  --registers eco/$(CHANGE).registers --lef $(LEF_FILES) --prefix eco_$(CHANGE) --tcl $@ | tee $(CHANGE_DIR)/cones.log

# LAYOUT CHANGE
# The release's final database with the cones copied in, dead gates removed, the added flops
# scanned and clocked, new cells legalized around locked start cells, touched nets routed again
# and the result extracted. The last repairs, on the extracted change, add delay buffers only
# in front of the changed registers' pins.
$(CHANGE_LAYOUT_DIR)/inputs.sha: $(CHANGE_DIR)/cones.tcl $(FINAL_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(CHANGE_DIR)/cones.tcl $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(SDC) $(SDC_SHIFT) $(LATE_SETUP) flow/eco_change.tcl flow/change_routing.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(CHANGE_LAYOUT_DIR)/$(TOP).odb: $(CHANGE_LAYOUT_DIR)/inputs.sha
	$(call layout_stage,$(CHANGE_LAYOUT_DIR),flow/eco_change.tcl,change,SCAN_EN_FREE=1 CHANGE_START_DIR=$(FINAL_DIR) \
	  CHANGE_OUTPUT_DIR=$(CHANGE_LAYOUT_DIR) CHANGE_PATCH=$(CHANGE_DIR)/cones.tcl CHANGE_PREFIX=eco_$(CHANGE))
	grep -E '^(CHANGE|worst slack|tns)' $(CHANGE_LAYOUT_DIR)/change.log | grep -v 'CHANGE   removed'

$(CHANGE_REPAIR_DIR)/inputs.sha: $(CHANGE_LAYOUT_DIR)/$(TOP).odb FORCE
	@$(call update_hash,$@,$(CHANGE_LAYOUT_DIR)/$(TOP).odb $(CHANGE_LAYOUT_DIR)/$(TOP).spef $(CHANGE_LAYOUT_DIR)/changed_pins.txt $(CHANGE_LAYOUT_DIR)/start_hold.txt $(SDC) $(SDC_SHIFT) $(LATE_SETUP) flow/eco_change_repair.tcl flow/change_routing.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(CHANGE_REPAIR_DIR)/$(TOP).odb: $(CHANGE_REPAIR_DIR)/inputs.sha
	$(call layout_stage,$(CHANGE_REPAIR_DIR),flow/eco_change_repair.tcl,repair,SCAN_EN_FREE=1 CHANGE_INPUT_DIR=$(CHANGE_LAYOUT_DIR) \
	  CHANGE_OUTPUT_DIR=$(CHANGE_REPAIR_DIR) CHANGE_PREFIX=eco_$(CHANGE))
	grep -E '^(CHANGE|CLOCK|worst slack|tns)' $(CHANGE_REPAIR_DIR)/repair.log

$(CHANGE_FINAL_DIR)/$(TOP).odb: $(CHANGE_REPAIR_DIR)/$(TOP).odb
	mkdir -p $(CHANGE_FINAL_DIR)
	cp $(addprefix $(CHANGE_REPAIR_DIR)/$(TOP),.odb .def .v .sdc .spef) $(CHANGE_FINAL_DIR)

$(CHANGE_FINAL_DIR)/$(TOP).gds: $(CHANGE_FINAL_DIR)/$(TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(CHANGE_FINAL_DIR)/$(TOP).def $@ > $(CHANGE_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(CHANGE_FINAL_DIR)/gds.log; exit 1; }
	grep '^GDS' $(CHANGE_FINAL_DIR)/gds.log

$(CHANGES): $(CHANGE_DIR)/design.json $(CHANGE_FINAL_DIR)/$(TOP).gds

# CHECKS AND VIEWS OF A CHANGE
# The project's own checks and the hand-off views, on the changed database with the patched
# bench and the patched RTL's netlist. FINAL_DIR stays the release's, which the change starts
# from, so each check is given its inputs by name.
change_settings = CHECK_DIR=$(CHANGE_DIR)/checks CHECK_INPUT=$(CHANGE_FINAL_DIR)/$(TOP).v \
  CHECK_LAYOUT=$(CHANGE_FINAL_DIR)/$(TOP).def CHECK_SPEF=$(CHANGE_FINAL_DIR)/$(TOP).spef \
  POWER_LAYOUT=$(CHANGE_FINAL_DIR)/$(TOP).def POWER_SPEF=$(CHANGE_FINAL_DIR)/$(TOP).spef \
  UTILIZATION_NETLIST=$(CHANGE_NETLIST) RTL_FILES="$(CHANGE_RTL_FILES)" BENCH_FILES="$(CHANGE_BENCH_FILES)"

change-checks: $(CHANGES)
	@status=0; \
	$(MAKE) --no-print-directory -k checks $(change_settings) || status=1; \
	$(MAKE) --no-print-directory change-floorplan-rules || status=1; \
	exit $$status

# The changed layout against the floorplan and scan targets, as CI holds the placed release
.PHONY: change-floorplan-rules
change-floorplan-rules: $(CHANGES)
	mkdir -p $(CHANGE_DIR)/checks
	CHECK_DEF=$(CHANGE_FINAL_DIR)/$(TOP).def NETLIST=$(CHANGE_NETLIST) FLOW_SCRIPTS=flow openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHANGE_DIR)/checks/floorplan_rules.log

change-handoff: $(CHANGES)
	$(MAKE) --no-print-directory handoff HANDOFF_FINAL_DIR=$(CHANGE_FINAL_DIR) HANDOFF_DIR=$(CHANGE_DIR)/handoff

# LAYOUT PICTURE OF A CHANGE
# As the release's picture, with the change's cells drawn as well
.PHONY: change-image
change-image: $(CHANGES)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CHANGE_FINAL_DIR)/$(TOP).def IMAGE_PNG=$(abspath $(CHANGE_FINAL_DIR))/layout.png IMAGE_WIDTH=600 \
	  IMAGE_CHANGED="eco_$(CHANGE)_* $$(sed -n 's/^add_register {\([^[$$]*\).*/\1*/p' $(CHANGE_DIR)/cones.tcl | sort -u | tr '\n' ' ')" \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(CHANGE_FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(CHANGE_FINAL_DIR)/image.log; exit 1; }
	grep '^IMAGE' $(CHANGE_FINAL_DIR)/image.log
	convert $(CHANGE_FINAL_DIR)/layout.png -strip -colors 16 PNG8:doc/layout_$(CHANGE).png
