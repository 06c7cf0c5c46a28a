source [file join [file dirname [info script]] measure.tcl]
set skew_limit 80.0
set insertion_limit 350.0
foreach key {clock_skew insertion_delay} {
  start_report $key
}

proc both_reports {line} {
  report_line clock_skew $line
  report_line insertion_delay $line
}

# A failure to read any input fails both figures.
proc give_up_both {message} {
  report_line insertion_delay "FAIL $message"
  give_up clock_skew $message
}

set layout [input_file clock_skew CHECK_DEF]
both_reports "layout $layout"

# DESIGN AT THE SLOW CORNER
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $layout
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set messages [sta::redirect_string_end]
if {[regexp {WARNING|ERROR} $messages]} {
  give_up_both "$::env(SDC_FUNC) does not match the layout: $messages"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones where the layout has them, else estimated from its placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input_file clock_skew CHECK_SPEF]
  read_spef $spef
  both_reports "parasitics $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The clock is routed on M6 and M7, so its wires are estimated as M6.
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  both_reports "parasitics estimated from the placement, so the figures are estimates"
}

# CLOCK SINKS
# Every register clocked by clk and every macro's clock pin
set sinks {}
set names [dict create]
proc add_sink {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::names $name]} {
    dict set ::names $name 1
    lappend ::sinks $pin
  }
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  add_sink $pin
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros 0
foreach master_name [lsort -unique $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master_name" *] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == clk"]
    if {[llength $pin] != 1} {
      give_up_both "macro [get_full_name $cell] has no clk pin"
    }
    add_sink $pin
    incr macros
  }
}
set registers [expr {[llength $sinks] - $macros}]
if {$registers <= 0 || $macros == 0} {
  give_up_both "$registers register and $macros macro clock pins of clk"
}

# ARRIVALS
# The clock's rising edge at each sink, late, with the derates of the constraints, which is
# how sign-off sees it. The figures without derates follow in the report.
proc arrivals {sinks} {
  set found {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      give_up_both "no clock arrival at [get_full_name $pin]: $arrival"
    }
    lappend found [list [get_full_name $pin] $arrival]
  }
  return [lsort -real -index 1 $found]
}

set sorted [arrivals $sinks]
set earliest [lindex $sorted 0 1]
set latest [lindex $sorted end 1]
set skew [expr {$latest - $earliest}]

both_reports "sinks $registers register clock pins and $macros macro clock pins of clk"
both_reports "EARLIEST SINKS"
foreach sink [lrange $sorted 0 9] {
  both_reports [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}
both_reports "LATEST SINKS"
foreach sink [lrange $sorted end-9 end] {
  both_reports [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}
set macro_arrivals {}
foreach sink $sorted {
  if {[string match */clk [lindex $sink 0]]} {
    lappend macro_arrivals [format "%.1f" [lindex $sink 1]]
  }
}
both_reports "macro clock pins at $macro_arrivals ps"

unset_timing_derate
set plain [arrivals $sinks]
both_reports [format "without derates: latest %.1f ps, skew %.1f ps" [lindex $plain end 1] \
  [expr {[lindex $plain end 1] - [lindex $plain 0 1]}]]

verdict clock_skew [format "%.1f ps (%.1f to %.1f ps over %d sinks)" $skew $earliest $latest [llength $sorted]] \
  "$skew_limit ps" [expr {$skew <= $skew_limit}]
verdict insertion_delay [format "%.1f ps at %s" $latest [lindex $sorted end 0]] "$insertion_limit ps" \
  [expr {$latest <= $insertion_limit}]
finish_check
