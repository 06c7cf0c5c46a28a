source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DIR)/$::env(TOP).odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

# GLOBAL ROUTE OF THE PLACED DESIGN
# The routing stage's layers and adjustment, with an ideal clock, so that a floorplan is judged
# by its overflow, congestion and wirelength before the clock tree. Overflow is reported, not
# stopped on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(CONGESTION_DIR)/congestion.rpt -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
