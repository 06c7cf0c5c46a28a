source [file join [file dirname [info script]] corners.tcl]

read_db $::env(PLACE_DIR)/$::env(TOP).odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
# The placement regions keep out every cell that is not a member. Leaf clock gates, tree
# buffers and repair buffers belong to none, so they stood up to 90 um from their registers.
# The regions are removed, and the cells stay where the placement put them.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# UNIT CLOCK GATES
# The 19 unit gates stand in two rows beside the clock pin, so that the tree behind each starts
# at the corner and stops whole when its unit is idle. The tree builder moves a movable gate to
# its registers, so the gates are made FIRM once legalized. The pitch leaves room for the widest
# gate that repair may choose (2.592 um).
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set gate_x [expr {[$pin_box xMax] + round(1.0 * $dbu)}]
set gate_y [[$block getCoreArea] yMin]
set gate_pitch [expr {round(2.7 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_control.*gate*.u_cell [string map {\\ ""} [$inst getName]]]} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] != 19} {
  error "found [llength $unit_gates] unit clock gates, not 19"
}
set index 0
foreach gate $unit_gates {
  $gate setLocation [expr {$gate_x + ($index % 10) * $gate_pitch}] [expr {$gate_y + ($index / 10) * $row_height}]
  $gate setPlacementStatus PLACED
  incr index
}

# LEAF CLOCK GATES
# Each gate that synthesis inferred goes to the middle of its registers, which keeps its
# gated net short.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $unit_gates} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $unit_gates {
  $gate setPlacementStatus FIRM
}

# CLOCK TREE
# LVT buffers, and clock wires estimated on M6, where the trunk runs. The macro clock pins stay
# on the nets of their unit gates and are balanced with the registers.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 50 -max_sink_slew 75

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER PORT CLOCK
# In the shift mode the tester drives clk and cfg_clk as one clock. The register port's own
# tree is short, so its registers would launch over 200 ps ahead of the compute registers that
# they feed, and hold would fail on every path between them. Buffers at the root of its tree
# bring its registers to the mean arrival of the compute tree. They are BUFx6f, whose rising
# and falling delays differ least among the LVT buffers (2.3 ps a stage at SS, against 5 ps for
# BUFx4), because the lockup latch after the register port takes the falling edge.
proc mean_arrival {clock} {
  set sum 0.0
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set cfg_pin [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delay_location [list [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}] \
  [expr {double([$cfg_pin yMin]) / $dbu}]]
set delay_buffers 0
while {[mean_arrival cfg_clk] < [mean_arrival clk] - 10.0} {
  insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location $delay_location -buffer_name cfg_clk_delay_$delay_buffers -net_name cfg_clk_delay_$delay_buffers
  incr delay_buffers
  if {$delay_buffers > 30} {
    error "cfg_clk stays early behind 30 buffers"
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "CLOCK cfg_clk behind %d buffers: mean arrival %.1f ps, clk %.1f ps" $delay_buffers \
  [mean_arrival cfg_clk] [mean_arrival clk]]
report_clock_figures "after the tree"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup at SS and hold at FF, with margins for routing and extraction.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_figures "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::env(CTS_DIR)/timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $::env(CTS_DIR)/timing.rpt
report_design_area

write_db $::env(CTS_DIR)/$::env(TOP).odb
write_def $::env(CTS_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL*} $::env(CTS_DIR)/$::env(TOP).v
