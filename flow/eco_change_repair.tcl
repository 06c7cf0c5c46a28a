source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] change_routing.tcl]

set in $::env(CHANGE_INPUT_DIR)
set out $::env(CHANGE_OUTPUT_DIR)
set prefix $::env(CHANGE_PREFIX)
read_db $in/$::env(TOP).odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# MODES
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $in/$::env(TOP).spef
}
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

proc report_slack {label} {
  foreach scene $::scenes {
    puts [format "CHANGE %s %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $label $scene \
      [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
  }
}
report_slack change

# SHORT PATHS OF THE CHANGE
# Only the new and changed registers' data and scan inputs are repaired, with a delay buffer in
# front of the pin, so that no path of the change holds less than the start database's worst
# hold slack, or 15 ps if that is more.
set file [open $in/start_hold.txt]
set hold_target [expr {min(15.0, [string trim [read $file]])}]
close $file
set file [open $in/changed_pins.txt]
set changed_pins [split [string trim [read $file]] \n]
close $file

set short {}
foreach name $changed_pins {
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "no timing pin $name"
  }
  set slacks {}
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -corner $scene -through $pin] 0]
    if {$path ne ""} {
      lappend slacks [get_property $path slack]
    }
  }
  if {![llength $slacks]} {
    error "no hold path through $name"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  if {$slack < $hold_target} {
    lappend short [list $name $slack]
  }
}
puts [format "CHANGE %d changed pins, %d below %.2f ps of hold" [llength $changed_pins] [llength $short] $hold_target]

# REPAIR
# Every cell of the database is locked while the delay buffers are legalized.
if {[llength $short]} {
  remove_fillers
  set before [netlist_state]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set count 0
  foreach entry $short {
    lassign $entry name slack
    set buffer ${prefix}_hold_$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin $name]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "CHANGE hold %.2f ps at %s: delay buffer %s" $slack $name $buffer]
    incr count
  }
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  route_touched $before repair
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# FINAL FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$::env(TOP).v
write_sdc $out/$::env(TOP).sdc
if {[llength $short]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$::env(TOP).spef
  foreach scene $scenes {
    read_spef -corner $scene $out/$::env(TOP).spef
  }
} else {
  file copy -force $in/$::env(TOP).spef $out/$::env(TOP).spef
}

# REPORTS
report_slack final
report_clock_figures "final"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner shift_fast -group_path_count 10 -format end
foreach name $changed_pins {
  report_checks -through [sta::find_pin $name] -path_delay min -format end
}
report_design_area
