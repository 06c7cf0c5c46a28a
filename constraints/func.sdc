# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# The layout sets SCAN_EN_FREE, so that hold repair also sees the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Scan shifting is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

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
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# WEIGHT STREAM
set wt_inputs [get_ports {wt_tdata[*] wt_tvalid wt_tlast}]
set_input_delay {*}$clk_arrival -max 470 $wt_inputs
set_input_delay {*}$clk_arrival -min 0 $wt_inputs
set_output_delay {*}$clk_arrival -max 470 [get_ports wt_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports wt_tready]

# FEATURES
set feat_inputs [get_ports {feat_data[*] feat_valid}]
set_input_delay {*}$clk_arrival -max 375 $feat_inputs
set_input_delay {*}$clk_arrival -min 0 $feat_inputs
set_output_delay {*}$clk_arrival -max 375 [get_ports feat_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports feat_ready]

# RESULTS
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$clk_arrival -max 420 $res_outputs
set_output_delay {*}$clk_arrival -min 0 $res_outputs
set_input_delay {*}$clk_arrival -max 420 [get_ports res_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports res_ready]

# TEST PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -max 375 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_input_delay {*}$cfg_arrival -max 4500 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 4500 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# RESETS
# Both resets are asynchronous and enter only through their reset synchronizers.
# The bound keeps the assertion within one compute cycle of every synchronizer flop.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Release is synchronized, so the asynchronous inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Every path between them ends in a synchronizer or is
# held data that a synchronized level qualifies, so it needs only a bound on its skew.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same bound holds the acknowledge, read data and done level on their way back.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The compute side samples the request only after its synchronizer, so hold does not apply.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Likewise the register port samples the acknowledge only after its synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
