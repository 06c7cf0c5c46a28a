set platform $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# A constraint that names an object the design lacks stops the stage.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$sdc does not match the design"
  }
}

# Every supply pin must be on its net, and each net's grid in one piece.
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
