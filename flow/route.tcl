source [file join [file dirname [info script]] corners.tcl]

read_db $::env(CTS_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals and clocks use M2 to M7, with M1 for pin access, and the clock trunk M6 and M7.
# M8 and M9 carry only the power straps.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PORT BUFFERS
# Every port that switches must meet a buffer or an inverter of its own. Hold repair buffers
# most input ports, and the ports that still meet logic, the register port's among them, get
# a buffer each. Repair after global routing takes up their delay.
proc drives_signal {cell} {
  return [regexp {^(BUF|INV)} [$cell getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk cfg_clk} || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      set buffered [expr {$buffered && [drives_signal [[$iterm getInst] getMaster]]}]
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "PORT BUFFERS $port_buffers"

detailed_placement

# GLOBAL ROUTE
# The router goes on past gcell edges over the capacity left after the 25% reserve. It lists
# them in the congestion report, with the share of the die above what detailed routing can fill
# in its log.
global_route -guide_file $::env(ROUTE_DIR)/route.guide \
  -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_figures "at global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_figures "after repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
detailed_route -output_drc $::env(ROUTE_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can find nothing.
check_antennas

# FILL
# Every row is filled, with fill cells of the threshold voltage of their neighbours.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(ROUTE_DIR)/$::env(TOP).odb
write_def $::env(ROUTE_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(ROUTE_DIR)/$::env(TOP).v
write_sdc $::env(ROUTE_DIR)/$::env(TOP).sdc

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules. Each corner reads the extracted file on its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTE_DIR)/$::env(TOP).spef
read_spef -corner slow $::env(ROUTE_DIR)/$::env(TOP).spef
read_spef -corner fast $::env(ROUTE_DIR)/$::env(TOP).spef
report_clock_figures "after routing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::env(ROUTE_DIR)/timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $::env(ROUTE_DIR)/timing.rpt
report_design_area
