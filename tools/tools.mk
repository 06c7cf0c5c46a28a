# SYNTHESIS
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
SIGNOFF_DIR := /opt/signoff
export CLOCK_GATE_CELL SIGNOFF_DIR
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	gatesyn tools/synthesis.tcl > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	head -n 10 $(SYNTH_DIR)/cell_count.txt

# LAYOUT
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_TOOL_VERSION := $(shell eqcheck --version 2>/dev/null)

$(EQUIV_DIR)/in/reference.v: $(EQUIV_DIR)/reference.sha
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	python3 tools/equivalence.py --folder $(EQUIV_DIR) --top $(TOP) --netlist $(PLACED_NETLIST) \
	  --hints $(SYNTH_DIR)/stages --libs $(LIB_SLOW) --clocks clk cfg_clk --remove scan_out \
	  --hold scan_en=0 --threads $(LAYOUT_THREADS)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 5 eqcheck.out; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out | tee $@

# SIMULATION
# The bench runs in Verilator's two states through the simulator's front end, and in
# four states in the simulator itself. The build folder holds files of the tool's own.
SIM_DIR := $(BUILD)/sim
SIM_TOOL_VERSION := $(shell poppy --version 2>/dev/null)
SIM_MODELS := $(wildcard tb/models/*.v)
SIM_BIN := $(SIM_DIR)/verilated/$(BENCH_TOP)
SIM_VERILATE := poppy verilate

$(SIM_BIN): $(SIM_DIR)/inputs.sha
	$(SIM_VERILATE) --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  -Wno-fatal --Mdir $(SIM_DIR)/verilated -o $(BENCH_TOP) \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/verilate.log 2>&1 || { tail -n 20 $(SIM_DIR)/verilate.log; exit 1; }

# One four-state run with the plusargs of the first argument, the clk period among them.
SIM_FOUR_STATE = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 \
  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(1)
