# PLACEMENT TRIAL AT 833 PS
# The netlist that synthesis wrote for 941 ps goes through the release's floorplan, power grid
# and placement scripts with clk at 833 ps, in a folder of its own. It is not synthesized again
# and nothing is tuned for the shorter period, so the trial shows which path classes the
# 1.2 GHz grade must shorten first.
TRIAL_PERIOD := 833
TRIAL_DIR := $(BUILD)/trial_$(TRIAL_PERIOD)
TRIAL_SDC := $(TRIAL_DIR)/func.sdc
TRIAL_PLACE_DIR := $(TRIAL_DIR)/place
TRIAL_STAGE_VARIABLES := SDC=$(TRIAL_SDC) FLOORPLAN_DIR=$(TRIAL_DIR)/floorplan PDN_DIR=$(TRIAL_DIR)/pdn \
  PLACE_DIR=$(TRIAL_PLACE_DIR) PLACED_DEF=$(TRIAL_PLACE_DIR)/$(TOP).def PLACED_NETLIST=$(TRIAL_PLACE_DIR)/$(TOP).v

.PHONY: trial-$(TRIAL_PERIOD)
trial-$(TRIAL_PERIOD): $(TRIAL_DIR)/path_classes.txt

# CONSTRAINTS
# Only the clk period and the three bounds of one compute cycle change: the reset assertion
# and both directions of the register-port crossing, all set_max_delay 941. The port delays
# stay, because they are budgets in ps of the logic outside the block, which the 1.2 GHz
# grade's limits keep as they are. The rule stops if the clock line did not change or 941 is
# left anywhere.
$(TRIAL_SDC): $(SDC_FUNC)
	mkdir -p $(dir $@)
	sed -E 's/\b941\b/$(TRIAL_PERIOD)/g' $< > $@.new
	grep -q '^create_clock -name clk -period $(TRIAL_PERIOD) ' $@.new
	! grep -nw 941 $@.new
	diff $< $@.new | grep '^>' || true
	mv $@.new $@

# LAYOUT
# The trial reads build/synth as it stands, so make synth must have run first.
$(TRIAL_DIR)/inputs.sha: $(TRIAL_SDC) FORCE
	@test -s $(NETLIST) || { echo "no synthesized netlist at $(NETLIST)"; exit 1; }
	@$(call update_hash,$@,$(NETLIST) $(TRIAL_SDC) $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/power_grid.tcl flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS) $(DONT_USE))

$(TRIAL_PLACE_DIR)/$(TOP).odb: $(TRIAL_DIR)/inputs.sha
	$(call layout_stage,$(TRIAL_DIR)/floorplan,flow/floorplan.tcl,floorplan,$(TRIAL_STAGE_VARIABLES))
	grep -E '^FLOORPLAN' $(TRIAL_DIR)/floorplan/floorplan.log
	$(call layout_stage,$(TRIAL_DIR)/pdn,flow/power_grid.tcl,power_grid,$(TRIAL_STAGE_VARIABLES))
	$(call layout_stage,$(TRIAL_PLACE_DIR),flow/place.tcl,place,$(TRIAL_STAGE_VARIABLES))
	grep -E '^(DENSITY|worst slack|tns)' $(TRIAL_PLACE_DIR)/place.log

$(TRIAL_PLACE_DIR)/$(TOP).def: $(TRIAL_PLACE_DIR)/$(TOP).odb

# PATH CLASSES
$(TRIAL_DIR)/path_classes.txt: $(TRIAL_PLACE_DIR)/$(TOP).def scripts/path_classes.tcl
	CLASS_LAYOUT=$< CLASS_SDC=$(TRIAL_SDC) CLASS_REPORT=$@ $(LAYOUT_RUN) scripts/path_classes.tcl \
	  > $(TRIAL_DIR)/path_classes.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/path_classes.log; exit 1; }
	cat $@
