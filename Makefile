SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# DESIGN
export TOP := coastline_npu
export THREADS ?= 8
export BUILD := build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

# KIT
# RVT first: the flops, clock gates and ties come from it, and LVT serves late paths.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export VT_LIST ?= RVT LVT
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

# CONSTRAINTS
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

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

# SYNTHESIS
.PHONY: synth
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call update_hash,$@,$(RTL_FILES) $(SDC_FUNC) tools/synthesis.tcl,$(SYNTH_TOOL_VERSION) $(VT_LIST) $(DONT_USE) $(CLOCK_GATE_CELL) $(LIB_SLOW))

# EQUIVALENCE
.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/reference.sha: FORCE
	@$(call update_hash,$@,$(RTL_FILES),$(EQUIV_TOOL_VERSION) $(LIB_SLOW))

$(EQUIV_DIR)/inputs.sha: $(EQUIV_DIR)/in/reference.v $(PLACED_NETLIST) FORCE
	@$(call update_hash,$@,$(EQUIV_DIR)/in/reference.v $(PLACED_NETLIST) $(SYNTH_DIR)/stages/ladder.txt tools/equivalence.py,$(EQUIV_TOOL_VERSION))
