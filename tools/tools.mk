# SYNTHESIS
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
SIGNOFF_DIR := /opt/signoff
export CLOCK_GATE_CELL SIGNOFF_DIR
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	gatesyn tools/synthesis.tcl > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	head -n 9 $(SYNTH_DIR)/cell_count.txt

# LAYOUT
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)
