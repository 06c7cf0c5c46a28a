# HAND-OFF VIEWS
# The views for chip integration come from the final database. The layout tool writes the
# abstract and netlist in one session and each corner's timing model in a session of its own.
export HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_FINAL_DIR ?= $(FINAL_DIR)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

# An outline with spare cells hands over their list as well.
HANDOFF_SPARES := $(if $(shell grep -l '^set spare_pitch' $(OUTLINE_FILE)),$(HANDOFF_DIR)/$(TOP)_spare_cells.txt)
HANDOFF_VIEWS += $(HANDOFF_SPARES)

# The final stage extracts with the kit's one set of rules and writes one file, which serves
# SS. A corner with no file of its own is extracted again in its model's session.
HANDOFF_SPEF_ss ?= $(firstword $(wildcard $(HANDOFF_FINAL_DIR)/$(TOP)_ss.spef) $(HANDOFF_FINAL_DIR)/$(TOP).spef)
HANDOFF_SPEF_ff ?= $(wildcard $(HANDOFF_FINAL_DIR)/$(TOP)_ff.spef)
HANDOFF_LIBS_ss := $(LIB_SLOW)
HANDOFF_LIBS_ff := $(LIB_FAST)

handoff_session = FINAL_DIR=$(HANDOFF_FINAL_DIR) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_FINAL_SPEF="$(HANDOFF_SPEF_$(1))" \
  HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_handoff.py --folder $(HANDOFF_DIR) --top $(TOP) --def $(HANDOFF_FINAL_DIR)/$(TOP).def \
	  $(if $(HANDOFF_SPARES),--spares $(HANDOFF_SPARES)) \
	  | tee $(HANDOFF_WORK)/check.log

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_FINAL_DIR)/$(TOP).odb $(HANDOFF_FINAL_DIR)/$(TOP).gds FORCE
	@$(call update_hash,$@,$(HANDOFF_FINAL_DIR)/$(TOP).odb $(HANDOFF_FINAL_DIR)/$(TOP).gds $(HANDOFF_SPEF_ss) $(HANDOFF_SPEF_ff) \
	  $(SDC_FUNC) $(SDC_SHIFT) $(LIB_SLOW) $(LIB_FAST) flow/handoff.tcl,$(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS))

# The models are written from the functional constraints without the input driver, whose
# delay would otherwise be counted into every arc from an input.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/inputs.sha
	grep -v '^\s*set_driving_cell' $(SDC_FUNC) > $@
	! grep -n set_driving_cell $@

# ABSTRACT AND NETLIST
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/inputs.sha
	$(call handoff_session,none)

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP).lef

# TIMING MODELS AND PARASITICS
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/model.sdc
	$(call handoff_session,$*)
	grep -E '^(HANDOFF|worst slack)' $(HANDOFF_WORK)/$*.log

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/$(TOP)_%.lib ;

# LAYOUT AND CONSTRAINTS
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_FINAL_DIR)/$(TOP).gds $@

# Each mode's constraints are written from the final database at SS, with the port budgets
# resolved against its tree.
handoff_sdc_session = HANDOFF_CORNER=sdc_$(1) HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_FINAL_SPEF="$(HANDOFF_SPEF_ss)" \
  HANDOFF_SDC=$(2) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(HANDOFF_WORK)/inputs.sha
	$(call handoff_sdc_session,func,$(SDC_FUNC))

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_WORK)/inputs.sha
	$(call handoff_sdc_session,shift,$(SDC_SHIFT))

# SPARE CELLS
# Spare cells are FIRM from the floorplan on, so its list holds their final places.
$(HANDOFF_DIR)/$(TOP)_spare_cells.txt: $(HANDOFF_WORK)/inputs.sha
	cp $(FLOORPLAN_DIR)/spare_cells.txt $@
