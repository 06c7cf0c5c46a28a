# INPUTS
# The final netlist is measured once the flow writes it, the placed one until then.
CHECK_DIR := $(BUILD)/checks
FINAL_DIR ?= $(BUILD)/final
CHECK_INPUT ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).v) $(PLACED_NETLIST))
export CHECK_DIR

# Runs one check script in openroad, with its log beside the reports. Spare cells that a check
# leaves out of its figure are shown on a SPARE line of their own.
check_run = mkdir -p $(CHECK_DIR) && $(1) openroad -exit -no_init -no_splash $(2) > $(CHECK_DIR)/$(3).log 2>&1 \
  || { tail -n 5 $(CHECK_DIR)/$(3).log; exit 1; }; grep -E '^(PASS|FAIL|SPARE)' $(CHECK_DIR)/$(3).log

.PHONY: checks slvt-share clock-gated-flops utilization

checks: slvt-share clock-gated-flops utilization

slvt-share:
	@$(call check_run,CHECK_INPUT=$(CHECK_INPUT),scripts/slvt_share.tcl,slvt_share)

clock-gated-flops:
	@$(call check_run,CHECK_INPUT=$(CHECK_INPUT),scripts/clock_gated_flops.tcl,clock_gated_flops)

# Standard-cell area of the synthesized netlist with scan flops, plus macros, over the
# floorplan's core
UTILIZATION_NETLIST ?= $(NETLIST)

utilization:
	@$(call check_run,CHECK_NETLIST=$(UTILIZATION_NETLIST) CHECK_DEF=$(FLOORPLAN_DIR)/$(TOP).def,scripts/utilization.tcl,utilization)

# GATE-LEVEL SIMULATION
# The kit's models of its combinational cells, with own models of the sequential cells that
# the two-state simulator can't read from the kit.
GATE_MODELS = $(filter-out %SEQ_RVT_TT_220101.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(SIM_MODELS) tests/cells/sequential_cells.v

# SCAN CHAINS
# The chains are traced in the stitched netlist, then a shift simulation with both clocks
# as one tester clock checks that every bit arrives after its chain's length.
.PHONY: scan-chains
checks: scan-chains

scan-chains:
	mkdir -p $(CHECK_DIR)
	python3 scripts/scan_chains.py --netlist $(CHECK_INPUT) --work $(CHECK_DIR)/scan --report $(CHECK_DIR)/scan_chains.rpt \
	  --verilate "$(SIM_VERILATE)" --threads $(THREADS) --bench tests/scan/scan_shift_tb.sv --models $(GATE_MODELS)

# UNKNOWN OUTPUTS AFTER RESET
# Four-state runs of the bench, which checks every output for unknowns from the third edge
# of each reset on. The runs reset each domain alone in mid-traffic.
RESET_X_RUNS := +test=reset_compute +test=reset_config

.PHONY: reset-x-check
checks: reset-x-check

reset-x-check:
	@mkdir -p $(CHECK_DIR)/reset_x
	@runs=""; for args in $(RESET_X_RUNS); do \
	  log=$(CHECK_DIR)/reset_x/$${args#+test=}.log; status=0; \
	  $(call SIM_FOUR_STATE,$$args +period_ns=$(CLOCK_PERIOD_NS)) > $$log 2>&1 || status=$$?; runs="$$runs $$log:$$status"; done; \
	python3 scripts/reset_x_check.py --report $(CHECK_DIR)/reset_x_check.rpt $$runs

# CLOCK TREE
# Skew and insertion delay at the slow corner, on the latest layout with a clock tree, with the
# parasitics extracted beside it, else with parasitics estimated from its placement
CTS_DIR ?= $(BUILD)/cts
ROUTE_DIR ?= $(BUILD)/route
CHECK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).def) $(CTS_DIR)/$(TOP).def)
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_LAYOUT)).spef)

.PHONY: clock-tree
checks: clock-tree

clock-tree:
	@$(call check_run,CHECK_DEF=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF),scripts/clock_tree.tcl,clock_tree)

# POWER RATIOS
# Standard-cell power at the typical corner, the one that sign-off's power check uses, from
# the gate-level workload's activity in its idle and narrow windows against its full-load window
POWER_LIBS = $(strip $(call cell_libs,TT) $(MACRO_LIBS))
POWER_LAYOUT ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).def) $(PLACED_DEF))
POWER_SPEF ?= $(wildcard $(basename $(POWER_LAYOUT)).spef)
POWER_THREADS := 3
export POWER_LIBS

.PHONY: power-ratios
checks: power-ratios

power-ratios:
	mkdir -p $(CHECK_DIR)
	python3 scripts/power_ratios.py --netlist $(CHECK_INPUT) --layout $(POWER_LAYOUT) --spef "$(POWER_SPEF)" \
	  --work $(CHECK_DIR)/power --reports $(CHECK_DIR) --verilate "$(SIM_VERILATE)" --threads $(POWER_THREADS) \
	  --models $(GATE_MODELS) --bench $(BENCH_FILES) tests/power/power_harness.sv \
	  --workload "+test=workload" --period-ns $(CLOCK_PERIOD_NS)

# NARROW WINDOW AFTER THE WEIGHTS
# The bench raises the narrow case's START before its last weight beat is taken, and part
# of the weight stream then falls inside the narrow window. This goal measures the ratios again
# with a patched copy of the bench whose narrow case waits for that beat.
NARROW_LATE_DIR = $(CHECK_DIR)/narrow_late
NARROW_LATE_PATCH ?= tests/power/narrow_start_after_weights.patch
NARROW_LATE_BENCH = $(NARROW_LATE_DIR)/$(BENCH_TOP).sv

$(NARROW_LATE_BENCH): FORCE
	mkdir -p $(@D)
	cp tb/$(BENCH_TOP).sv $@
	patch --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- $@ $(NARROW_LATE_PATCH)

.PHONY: power-ratios-narrow-late
power-ratios-narrow-late: $(NARROW_LATE_BENCH)
	python3 scripts/power_ratios.py --netlist $(CHECK_INPUT) --layout $(POWER_LAYOUT) --spef "$(POWER_SPEF)" \
	  --work $(NARROW_LATE_DIR)/power --reports $(NARROW_LATE_DIR) --verilate "$(SIM_VERILATE)" --threads $(POWER_THREADS) \
	  --models $(GATE_MODELS) --bench $(patsubst tb/$(BENCH_TOP).sv,$(NARROW_LATE_BENCH),$(BENCH_FILES)) \
	  tests/power/power_harness.sv --workload "+test=workload" --period-ns $(CLOCK_PERIOD_NS)

# POWER BY CLASS AND UNIT
# Sign-off's full-load power and the power script's three windows, each cell of the final
# netlist given a class and the unit whose register or clock gate it serves. A report, not a
# check: it fails only when a table can't be read or misses a cell.
SIGNOFF_POWER_TABLE ?= $(BUILD)/signoff/$(RELEASE_NAME)/power/instances.tsv

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(CHECK_INPUT) --report $(CHECK_DIR)/power_breakdown.rpt \
	  --table signoff=$(SIGNOFF_POWER_TABLE) \
	  $(foreach window,full_load narrow idle,--table $(window)=$(CHECK_DIR)/$(window)_instances.tsv)

# RESET ASSERTION
# Each asynchronous reset synchronizer feeds only a plain two-flop synchronizer.
.PHONY: reset-assertion
checks: reset-assertion

reset-assertion:
	@$(call check_run,CHECK_INPUT=$(CHECK_INPUT),scripts/reset_assertion.tcl,reset_assertion)

# PATH CLASSES
# The worst setup path classes of clk at SS, on the final layout with its parasitics unless
# CLASS_LAYOUT names another DEF or netlist. A report, not a check: it fails only when an input
# is missing or no path of clk is found.
CLASS_LAYOUT ?= $(FINAL_DIR)/$(TOP).def
CLASS_SPEF ?= $(wildcard $(basename $(CLASS_LAYOUT)).spef)
CLASS_SDC ?= $(SDC_FUNC)
CLASS_REPORT ?= $(CHECK_DIR)/path_classes.txt

.PHONY: path-classes
path-classes:
	mkdir -p $(dir $(CLASS_REPORT))
	CLASS_LAYOUT=$(CLASS_LAYOUT) CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(CLASS_SDC) CLASS_REPORT=$(CLASS_REPORT) \
	  $(LAYOUT_RUN) scripts/path_classes.tcl > $(CLASS_REPORT:.txt=.log) 2>&1 || { tail -n 20 $(CLASS_REPORT:.txt=.log); exit 1; }
	cat $(CLASS_REPORT)
