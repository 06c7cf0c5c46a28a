set platform $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES AT TWO CORNERS
# From the clock tree on, setup is timed at SS and hold at FF, each with its own libraries.
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# A constraint that names an object the design lacks stops the stage. The timer links the
# FF libraries at its first update and warns there about arcs that they lack, so that update
# comes first. The make rules leave scan_en free, so that the shift paths into the scan inputs
# are timed and get hold repair. Its own paths are false here, because it is held at 0 in the
# functional mode and at 1 in shift.
proc read_constraints {sdc {mode ""}} {
  worst_slack -max
  sta::redirect_string_begin
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$sdc does not match the design"
  }
  set_false_path -from [get_ports scan_en]
}

# Latest and earliest clock arrival at the SS corner over every register and macro clock pin of
# clk, with the derates, and the largest slew there.
proc report_clock_figures {stage} {
  set pins [all_registers -clock clk -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
  }
  set arrivals {}
  set slew 0.0
  foreach pin $pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "CLOCK %s: %d sinks, latency %.1f to %.1f ps, skew %.1f ps, slew %.1f ps at SS" \
    $stage [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $slew]
  puts "CLOCK earliest $first, latest $last"
}
