source [file join [file dirname [info script]] measure.tcl]
set key $::env(POWER_WINDOW)_power
start_report $key

set layout [input_file $key CHECK_DEF]
set activity [input_file $key POWER_ACTIVITY]
report_line $key "layout $layout"
report_line $key "activity $activity"

# DESIGN AT THE POWER CORNER
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $layout
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set messages [sta::redirect_string_end]
if {[regexp {WARNING|ERROR} $messages]} {
  give_up $key "$::env(SDC_FUNC) does not match the layout: $messages"
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [input_file $key CHECK_SPEF]
  report_line $key "parasitics $::env(CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_line $key "parasitics estimated from the placement"
}

# ACTIVITY OF THE WINDOW
sta::redirect_string_begin
read_saif -scope $::env(POWER_SCOPE) $activity
report_activity_annotation
set annotation [sta::redirect_string_end]
# The annotation report counts pins by source of their activity, unannotated ones last.
set annotated_pins 0
set unannotated_pins -1
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  if {$source eq "unannotated"} {
    set unannotated_pins $count
  } else {
    incr annotated_pins $count
  }
}
if {$unannotated_pins < 0} {
  give_up $key "can't read the activity annotation: $annotation"
}
set pins [expr {$annotated_pins + $unannotated_pins}]
set annotated [expr {$pins > 0 ? 100.0 * $annotated_pins / $pins : 0.0}]
report_line $key [format "activity annotated on %d of %d pins (%.1f%%)" $annotated_pins $pins $annotated]
if {$annotated < 95.0} {
  give_up $key [format "activity on only %.1f%% of the pins" $annotated]
}

# POWER BY GROUP
sta::redirect_string_begin
report_power -digits 6
set power [sta::redirect_string_end]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]
      || ![string is double -strict $total]} {
    give_up $key "no $group line in the power report"
  }
  set watts($group) $total
  report_line $key [format "%-14s %10.4f mW" $group [expr {1e3 * $total}]]
}
set cells [expr {1e3 * ($watts(Total) - $watts(Macro))}]

# STANDARD CELLS BY UNIT
# Cells are given to a unit by the start of their name. Most combinational cells of synthesis
# and the buffers of the layout carry no unit in their name and are counted together.
array set scene_keys {}
set scene [sta::parse_scene scene_keys]
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set units [dict create]
set table [open $::env(CHECK_DIR)/$::env(POWER_WINDOW)_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  set cell_power [sta::instance_power $cell $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] {*}$cell_power] \t]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  if {![regexp {^([^.]+)\.} [get_full_name $cell] -> unit]} {
    set unit "no unit in the name"
  }
  set previous [expr {[dict exists $units $unit] ? [dict get $units $unit] : 0.0}]
  dict set units $unit [expr {$previous + [lindex $cell_power 3]}]
}
close $table
report_line $key "STANDARD CELLS BY UNIT"
foreach {unit watts_of_unit} [lsort -stride 2 -index 1 -real -decreasing $units] {
  report_line $key [format "  %-24s %10.4f mW" $unit [expr {1e3 * $watts_of_unit}]]
}
puts [format "WINDOW %s standard_cells_mw %.6f total_mw %.6f macro_mw %.6f annotated_pct %.1f" \
  $::env(POWER_WINDOW) $cells [expr {1e3 * $watts(Total)}] [expr {1e3 * $watts(Macro)}] $annotated]
report_line $key [format "standard cells %.4f mW" $cells]
