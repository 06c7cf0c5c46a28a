set check_failed 0

# Stops the script with a failure, so that an input that can't be read never passes.
proc give_up {key message} {
  puts "FAIL $key: $message"
  report_line $key "FAIL $message"
  exit 1
}

proc report_line {key line} {
  file mkdir $::env(CHECK_DIR)
  set report [open [file join $::env(CHECK_DIR) $key.rpt] a]
  puts $report $line
  close $report
}

proc start_report {key} {
  file mkdir $::env(CHECK_DIR)
  set report [open [file join $::env(CHECK_DIR) $key.rpt] w]
  close $report
}

# One figure against its limit. The verdict line is printed and written to the key's report.
proc verdict {key figure limit passed} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  set line "$word $key: $figure, limit $limit"
  puts $line
  report_line $key $line
  if {!$passed} {
    set ::check_failed 1
  }
}

proc input_file {key variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up $key "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    give_up $key "$path is missing or empty"
  }
  return $path
}

# A DEF is read as a layout, anything else as a Verilog netlist of the top module.
proc read_design {key path} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  if {[string match *.def $path]} {
    read_def $path
  } else {
    read_verilog $path
    link_design $::env(TOP)
  }
  if {[ord::get_db_block] eq "NULL" || [llength [[ord::get_db_block] getInsts]] == 0} {
    give_up $key "$path holds no instances"
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cells that hold no logic (taps, fill, decap) are left out of cell counts.
proc logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]
    && ![string match DECAP* [$master getName]]}]
}

proc finish_check {} {
  exit $::check_failed
}
