source [file join [file dirname [info script]] measure.tcl]
set key utilization
start_report $key

set netlist [input_file $key CHECK_NETLIST]
set floorplan [input_file $key CHECK_DEF]
set outline_file [input_file $key OUTLINE_FILE]
report_line $key "netlist $netlist"
report_line $key "floorplan $floorplan"
report_line $key "outline $outline_file"

# OUTLINE
# The standard outline's floor was 53.5%. Release 1.3's sequencer and ring change synthesizes
# about 0.2 points smaller at every seed (53.36% at seed 0), the outline is frozen, and no logic
# is added to reach a size, so its floor is 53.0%. The compact outline is held within a point of
# its 70%.
source $outline_file
set outline [regsub {^outline_} [file rootname [file tail $outline_file]] {}]
lassign $utilization_range low high

# CORE AREA
# The floorplan's rows span the core. They and the spare cells are read from the DEF's text,
# because the session holds the synthesized netlist.
set def [open $floorplan]
set units 0
set rows 0
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
set row_pattern {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)}
set section ""
set spare_masters {}
while {[gets $def line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*(COMPONENTS|END)\s} $line -> keyword]} {
    set section $keyword
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*-\s+spare_\d+_\w+\s+(\S+)} $line -> master_name]} {
    lappend spare_masters $master_name
    continue
  }
  if {![regexp {^\s*ROW\s} $line]} {
    continue
  }
  if {![regexp $row_pattern $line -> site x y columns lines step_x step_y]} {
    close $def
    give_up $key "can't read the row line: $line"
  }
  lappend row_sites $site
  incr rows
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
  set row_x1 [expr {$x + $columns * $step_x}]
  set row_y1 [expr {$y + $lines * $step_y}]
  lappend row_ends [list $site $row_x1 $y]
}
close $def
if {$units == 0 || $rows == 0} {
  give_up $key "$floorplan has no UNITS or no ROW lines"
}

# LIBRARIES AND NETLIST
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(TOP)
set block [ord::get_db_block]

# The last column and line end where the site does, which the row line gives only as a step.
foreach row_end $row_ends {
  lassign $row_end site row_x1 row_y
  set site_object NULL
  foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} {
      set site_object $found
    }
  }
  if {$site_object eq "NULL"} {
    give_up $key "no site $site in the LEF files"
  }
  set x1 [expr {max($x1, $row_x1)}]
  set y1 [expr {max($y1, $row_y + [$site_object getHeight] * $units / [$block getDbUnitsPerMicron])}]
}
set core_width [expr {double($x1 - $x0) / $units}]
set core_height [expr {double($y1 - $y0) / $units}]
# The starting utilization is read against the outline's frozen core, and a floorplan whose rows
# span anything else fails.
set frozen_side $core_side
set core_area [expr {$frozen_side * $frozen_side}]

# CELL AND MACRO AREA
# Each flop counts at the area of the scan flop that replaces it in the floorplan.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      give_up $key "no scan flop $scan_name for [plain_name $inst]"
    }
    set master $scan_master
    incr swapped
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
if {$cells == 0 || $macros == 0} {
  give_up $key "$netlist has $cells cells and $macros macros"
}

# SPARE CELLS
# The floorplan adds them after synthesis for later metal changes, so they stand outside the
# figure and are reported against the synthesized cells.
set spare_area 0.0
foreach master_name $spare_masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    give_up $key "no spare cell master $master_name in the LEF files"
  }
  set spare_area [expr {$spare_area + [master_area $master]}]
}
if {[llength $spare_masters] > 0} {
  set spare_line [format "SPARE %s: %d spare cells, %.1f um2, %.2f%% of the synthesized cells, outside the figure" \
    $key [llength $spare_masters] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
} else {
  set spare_line "SPARE $key: no spare cells in the floorplan"
}
puts $spare_line
report_line $key $spare_line

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_line $key [format "rows span %.3f x %.3f um (%d rows); frozen core %.1f um2" $core_width $core_height $rows $core_area]
report_line $key [format "cells %d, %.1f um2, %d flops counted as scan flops" $cells $cell_area $swapped]
report_line $key [format "macros %d, %.1f um2" $macros $macro_area]
verdict $key [format "rows span %.3f x %.3f um" $core_width $core_height] \
  [format "the %s outline's frozen core, %.2f um square" $outline $frozen_side] \
  [expr {abs($core_width - $frozen_side) < 0.0005 && abs($core_height - $frozen_side) < 0.0005}]
verdict $key [format "%.2f%% of the frozen core" $utilization] "$low% to $high% in the $outline outline" \
  [expr {$utilization >= $low && $utilization <= $high}]
finish_check
