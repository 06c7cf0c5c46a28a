# INPUTS
# A missing or empty input stops the report, so that no report is ever read as clean.
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    error "$variable: $path is missing or empty"
  }
  return $path
}

set layout [input_file CLASS_LAYOUT]
set sdc [input_file CLASS_SDC]
set spef ""
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  set spef [input_file CLASS_SPEF]
}
set class_count 10
if {[info exists ::env(CLASS_COUNT)]} {
  set class_count $::env(CLASS_COUNT)
}

# LIBRARIES
# The SS views that the flow times setup with. flow/setup.tcl is not sourced, because OpenROAD
# refuses its set_dont_use before a design is linked, and a report needs no dont-use list.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
} elseif {[string match *.def $layout]} {
  error "a DEF needs OpenROAD; give sta the netlist instead"
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}

# DESIGN
if {[string match *.def $layout]} {
  read_def $layout
} else {
  read_verilog $layout
  link_design $::env(TOP)
}

# A read that warns stops the report, such as a constraint that names an object the design
# lacks or a SPEF net that the layout does not have.
proc read_cleanly {command path} {
  sta::redirect_string_begin
  set failed [catch {$command $path} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$path does not match the design"
  }
}

# PARASITICS AND CONSTRAINTS
# Extracted parasitics come with a clock tree, so the clocks are propagated and the port
# budgets count from the tree's mean arrival, as sign-off reads them. The SPEF is read before
# the constraints because the mean arrival is taken while they are read. Without a SPEF the
# wires of a placed layout are estimated and the clocks stay ideal, as at placement.
if {$spef ne ""} {
  read_cleanly read_spef $spef
  set ::clock_tree_built 1
  read_cleanly read_sdc $sdc
  set_propagated_clock [all_clocks]
  set parasitics "extracted, $spef"
} elseif {[string match *.def $layout]} {
  read_cleanly read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement, ideal clocks"
} else {
  read_cleanly read_sdc $sdc
  set parasitics "none, ideal clocks"
}

# REGISTER GROUPS AND UNITS
# Bit and generate indices and the synthesis suffix of a register name are folded. Unnamed cells
# such as inferred clock gates lose their number and are grouped by the unit that they serve.
proc plain_name {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

proc register_group {pin} {
  set name [plain_name $pin]
  if {![$pin is_top_level_port]} {
    regsub {/[^/]+$} $name {} name
  }
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  if {![$pin is_top_level_port] && [string first . $name] < 0} {
    regsub {_[0-9]+$} $name {_*} name
    append name " ([pin_unit $pin])"
  }
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# The top-level instance, with the generate scopes that hold it (g_lane[*].u_lane)
proc name_unit {name} {
  set parts [split $name .]
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    lappend unit [regsub -all {\[[0-9]+\]} $part {[*]}]
    if {![string match g_* $part]} {
      break
    }
  }
  return [join $unit .]
}

# Cells that the flat netlist leaves without a hierarchical name (leaf clock gates, repair
# buffers) take the unit of the first named cell that they drive.
proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set queue [list [get_cells -of_objects $pin]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 500} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set unit [name_unit [plain_name $cell]]
    if {$unit ne ""} {
      return $unit
    }
    dict set seen [get_full_name $cell] 1
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $output] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set next [get_cells -quiet -of_objects $load]
          if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $::env(TOP)
}

# Cells on the data path after the launching register or input port, each counted once (a full
# adder is passed from CON to SN inside the cell). The clock network is left out, so clock
# buffers and gates never count.
proc path_stages {path_end} {
  set cells {}
  set buffers 0
  set launched 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    if {!$launched} {
      set launched 1
      continue
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq [lindex $cells end]} {
      continue
    }
    lappend cells [get_full_name $cell]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      incr buffers
    }
  }
  return [list [llength $cells] $buffers]
}

# SETUP PATHS OF CLK
# The worst path to each endpoint that clk captures. Crossings from cfg_clk are bounded by
# set_max_delay and fall in another path group.
set path_ends [find_timing_paths -path_delay max -path_group clk -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  error "no setup path of clk in $layout"
}

set classes [dict create]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set class [list [register_group $start] [register_group $end]]
  set slack [$path_end slack]
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] worst count worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
    dict set classes $class [list $worst [incr count] $worst_end]
  } else {
    dict set classes $class [list $slack 1 $path_end]
  }
}

set ranked {}
dict for {class entry} $classes {
  lappend ranked [list {*}$entry $class]
}
set ranked [lsort -real -index 0 $ranked]

# REPORT
set lines {}
lappend lines "layout $layout"
lappend lines [format "constraints %s, clk period %.1f ps" $sdc [get_property [get_clocks clk] period]]
lappend lines "parasitics $parasitics"
lappend lines [format "worst slack %.1f ps over %d endpoints of clk in %d classes" \
  [expr {[lindex $ranked 0 0] * 1e12}] [llength $path_ends] [llength $ranked]]
foreach entry [lrange $ranked 0 [expr {$class_count - 1}]] {
  lassign $entry slack count path_end class
  lassign $class start_group end_group
  lassign [path_stages $path_end] stages buffers
  set start_unit [pin_unit [get_property $path_end startpoint]]
  set end_unit [pin_unit [get_property $path_end endpoint]]
  set unit [expr {$start_unit eq $end_unit ? $start_unit : "$start_unit to $end_unit"}]
  set buffer_word [expr {$buffers == 1 ? "buffer" : "buffers"}]
  lappend lines [format "CLASS %7.1f ps %5d endpoints  depth %2d (%d %s)  %s  %s to %s" \
    [expr {$slack * 1e12}] $count $stages $buffers $buffer_word $unit $start_group $end_group]
}

foreach line $lines {
  puts $line
}
if {[info exists ::env(CLASS_REPORT)] && $::env(CLASS_REPORT) ne ""} {
  set report [open $::env(CLASS_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
