SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# DESIGN
export TOP := coastline_npu
export THREADS ?= 8

# Synthesis and layout run at eight threads whatever THREADS says, so that a rebuild repeats
# a run exactly.
export SYNTH_THREADS := 8
export LAYOUT_THREADS := 8
export BUILD := build
DESIGN_JSON ?= design.json
JSON_QUERY := python3 -c 'import json, sys; v = json.load(open(sys.argv[1])); [v := v[key] for key in sys.argv[2:]]; print("\n".join(v) if isinstance(v, list) else v)'
DESIGN_QUERY := $(JSON_QUERY) $(DESIGN_JSON)
RTL_FILES ?= $(shell $(DESIGN_QUERY) files 2>/dev/null)
BENCH_TOP := $(shell $(DESIGN_QUERY) bench top 2>/dev/null)
BENCH_FILES := $(shell $(DESIGN_QUERY) bench files 2>/dev/null)
# The release is the compact derivative at 941 ps. The 1.2 GHz grade is release 2.0, built from
# its own commit, and only its source checks run here.
CLOCK_PERIOD_NS := 0.941
export RTL_FILES

# KIT
# RVT first: the flops, clock gates and ties come from it. LVT and SLVT serve late paths,
# and SLVT stays near 8% of cells against the 28% cap.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export VT_LIST ?= RVT LVT SLVT
export PRIMARY_VT_TAG := $(patsubst %VT,%,$(firstword $(VT_LIST)))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
export LIB_SLOW := $(strip $(call cell_libs,SS) $(MACRO_LIBS))
export LIB_FAST := $(strip $(call cell_libs,FF) $(MACRO_LIBS))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# DFFHQx4 has no scan twin, so flops map to DFFHQN cells that scan insertion swaps.
# The weak cells are barred as in the kit's own flow, and scan flops come only from scan insertion.
export DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# OUTLINE
# Die, core, macro places, regions, pins, straps and spare-cell pitch of the layout. The head
# builds release 3.0's compact outline, and the standard outline is releases 1.0 to 2.0's.
OUTLINE ?= compact
export OUTLINE_FILE ?= flow/outline_$(OUTLINE).tcl

# CONSTRAINTS
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export SDC := $(SDC_FUNC)

# Only the stages after placement leave scan_en free, each on its own command line. Synthesis
# and placement time the functional mode with scan_en held low, whichever goal make was given.
unexport SCAN_EN_FREE

# STAGE FOLDERS
export SYNTH_DIR := $(BUILD)/synth
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export FLOORPLAN_DIR := $(BUILD)/floorplan
export PDN_DIR := $(BUILD)/pdn
export PLACE_DIR := $(BUILD)/place
export PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v
export PLACED_DEF := $(PLACE_DIR)/$(TOP).def

# CONTENT HASHES
# A stage's inputs.sha is rewritten only when the content of its inputs or its settings
# change, so a stage is redone on a change of content, never of dates alone.
update_hash = mkdir -p $(dir $(1)) && { sha256sum $(2); printf '%s\n' "$(3)"; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk

# SYNTHESIS
.PHONY: synth
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call update_hash,$@,$(RTL_FILES) $(SDC_FUNC) tools/synthesis.tcl,$(SYNTH_TOOL_VERSION) $(SYNTH_THREADS) $(VT_LIST) $(DONT_USE) $(CLOCK_GATE_CELL) $(LIB_SLOW))

# EQUIVALENCE
.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/reference.sha: FORCE
	@$(call update_hash,$@,$(RTL_FILES),$(EQUIV_TOOL_VERSION) $(LIB_SLOW))

$(EQUIV_DIR)/inputs.sha: $(EQUIV_DIR)/in/reference.v $(PLACED_NETLIST) FORCE
	@$(call update_hash,$@,$(EQUIV_DIR)/in/reference.v $(PLACED_NETLIST) $(SYNTH_DIR)/stages/ladder.txt tools/equivalence.py,$(EQUIV_TOOL_VERSION))

# SIMULATION
# Every run of design.json's bench, in two states and then in four, where no control
# output may be unknown after reset. A run passes when its last line, the simulator's
# own report aside, is BENCH PASS.
# Each run goes at the clk period of both grades, design.json's and the 1.2 GHz grade's.
bench_passed = [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log
BENCH_PERIODS_NS := $(shell python3 -c 'import json, sys; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in sys.argv[1:]))' \
  design.json design_1200.json 2>/dev/null)
bench_runs = [ -n "$(BENCH_PERIODS_NS)" ] && $(DESIGN_QUERY) bench plusargs | { failed=0; while read -r args; do \
  for period in $(BENCH_PERIODS_NS); do \
  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); log=$(SIM_DIR)/$(1)_$${period}_$$name.log; \
  if $(2) > $$log 2>&1 && $(bench_passed); \
  then echo "PASS $(1) $$period $$name"; else echo "FAIL $(1) $$period $$name ($$log)"; failed=1; fi; done; done; exit $$failed; }

.PHONY: sim sim-two-state sim-four-state
sim: sim-two-state sim-four-state

$(SIM_DIR)/inputs.sha: FORCE
	@$(call update_hash,$@,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES),$(SIM_TOOL_VERSION))

sim-two-state: $(SIM_BIN)
	@$(call bench_runs,two_state,$(SIM_BIN) $$args +period_ns=$$period)

sim-four-state:
	@mkdir -p $(SIM_DIR)
	@$(call bench_runs,four_state,$(call SIM_FOUR_STATE,$$args +period_ns=$$period))

# COVER POINTS
# Each labelled cover property of the RTL prints a COVER line whenever it is reached, in four
# states. These runs of design.json reach them all, and each goes at both grades' periods.
COVER_RUNS := +test=recurrent,resident +test=reset_compute,reset_issue,reset_reserved +test=reset_power_on,errors,irq,irq_timing,irq_clear
COVER_DIR := $(SIM_DIR)/cover

.PHONY: cover-points
cover-points:
	@rm -rf $(COVER_DIR) && mkdir -p $(COVER_DIR)
	@runs=""; for args in $(COVER_RUNS); do \
	  $(DESIGN_QUERY) bench plusargs | grep -xF -- "$$args" > /dev/null || { echo "FAIL cover_points: $$args is no run of $(DESIGN_JSON)"; exit 1; }; \
	  for period in $(BENCH_PERIODS_NS); do \
	  log=$(COVER_DIR)/$${period}_$${args#+}.log; status=0; \
	  $(call SIM_FOUR_STATE,$$args +period_ns=$$period) > $$log 2>&1 || status=$$?; runs="$$runs $$period:$$log:$$status"; done; done; \
	python3 scripts/cover_points.py --report $(COVER_DIR)/cover_points.rpt --periods $(BENCH_PERIODS_NS) --runs $$runs \
	  --rtl $(RTL_FILES)

# FORMAL PROOF
# The bound from a rejected weight packet to STATUS.stream_error, proven with SymbiYosys from
# formal/. Every task must end in PASS. A failed, unknown or timed-out task, a missing result
# or a missing tool fails the goal.
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS := 4

.PHONY: formal-stream-error
formal-stream-error:
	@command -v sby > /dev/null || { echo "FAIL formal-stream-error: sby is not installed"; exit 1; }
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/stream_error formal/stream_error.sby > $(FORMAL_DIR)/stream_error.log 2>&1 || status=1; \
	tasks=$$(sby --dumptasks formal/stream_error.sby) || status=1; \
	for task in $$tasks; do \
	  result=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/stream_error_$$task/status 2> /dev/null); \
	  if [ "$$result" = PASS ]; then echo "PASS formal $$task"; \
	  else echo "FAIL formal $$task ($${result:-no result}, $(FORMAL_DIR)/stream_error_$$task/logfile.txt)"; status=1; fi; \
	done; \
	exit $$status

# TEST CASES
# The cases are generated by the reference model and committed with it.
.PHONY: cases
cases:
	python3 -m model.gen_cases tests/cases

# SIGN-OFF
# Each run has its own output folder, since a run empties its folder first.
RELEASE_NAME := $(TOP)_compact
SIGNOFF_CONFIG := signoff/$(RELEASE_NAME).toml
SIGNOFF_ARGS ?=
CI_CHECKS := lock,design,bench,coverage,mutants

# The 1.2 GHz grade keeps the same RTL and bench with clk at 0.833 ns. Its layout is release
# 2.0's, so only its source checks run at this commit. Its design description is design.json
# with clk at 0.833 ns, written by scripts/design_variant.py. The standard grade's configuration
# names release 1.3's layout, and its design description and bench are the release's own files.
GRADE_1200_CONFIG := signoff/$(TOP)_1200.toml
GRADE_1200_CHECKS := design,bench,coverage

.PHONY: signoff signoff-release signoff-function signoff-function-1200 design-1200 signoff-early
# The project's own checks run after the command, whatever its verdict.
signoff: signoff-release

signoff-release: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory power-ratios-narrow-late || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/function -j $(THREADS)

signoff-function-1200: design-1200
	signoff run $(GRADE_1200_CONFIG) --only $(GRADE_1200_CHECKS) --out $(BUILD)/signoff/function_1200 -j $(THREADS)

design-1200:
	python3 scripts/design_variant.py design.json clk 0.833 design_1200.json --check

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

# CONTINUOUS INTEGRATION
# The function checks run beside the flow. Each step is counted, and the last line
# gives the counts.
CI_DIR := $(BUILD)/ci
CI_FLOW_STEPS := synth floorplan pdn place equiv signoff-early floorplan-rules sim-four-state cover-points

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@step() { \
	  if $(MAKE) --no-print-directory $$1 > $(CI_DIR)/$$1.log 2>&1; \
	  then echo pass > $(CI_DIR)/$$1.result; echo "PASS $$1"; \
	  else echo fail > $(CI_DIR)/$$1.result; echo "FAIL $$1 ($(CI_DIR)/$$1.log)"; tail -n 15 $(CI_DIR)/$$1.log; fi; }; \
	step signoff-function & \
	step signoff-function-1200 & \
	for name in $(CI_FLOW_STEPS); do step $$name; done; \
	wait; \
	passed=$$(cat $(CI_DIR)/*.result | grep -c pass || true); \
	failed=$$(cat $(CI_DIR)/*.result | grep -c fail || true); \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]
