# CLOCKS
# The tester drives clk and cfg_clk with one clock while the chains shift.
create_clock -name test_clk -period 10000 [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shifting is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival over the registers of each clock.
source /opt/signoff/sdc.tcl
set test_arrival [at_mean_arrival test_clk]

# TESTER PORTS
set data_inputs [get_ports {wt_tdata[*] wt_tvalid wt_tlast feat_data[*] feat_valid res_ready
    cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_en scan_in[*]}]
set_input_delay {*}$test_arrival -max 2000 $data_inputs
set_input_delay {*}$test_arrival -min 0 $data_inputs
set_output_delay {*}$test_arrival -max 2000 [all_outputs]
set_output_delay {*}$test_arrival -min 0 [all_outputs]

# RESETS
# Both resets are asynchronous and enter only through their reset synchronizers.
# The bound keeps the assertion within one compute cycle of every synchronizer flop.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Release is synchronized, so the asynchronous inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
