set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(LAYOUT_THREADS)

# ONE CORNER'S LIBRARIES
# Each timing model is written in a session of its own. With both corners loaded, the FF model
# gets the SS clock-to-output delays, which hides hold misses at the chip level.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$top.odb

# CONSTRAINTS FOR INTEGRATION
# Each mode's constraints are written out after the port budgets have been set against the
# final tree's mean arrival, so the shipped files read nothing but the design.
if {[string match sdc_* $corner]} {
  read_spef $::env(HANDOFF_FINAL_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${top}_[string range $corner 4 end].sdc
  exit
}

# ABSTRACT AND NETLIST
# The abstract gives the M9 supply pins and blocks every layer that the block uses over the
# whole outline, so chip wiring never crosses it. The netlist leaves out the power pins and the
# tap and filler cells, and holds every other cell of the GDS.
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $out/$top.v
  exit
}

# PARASITICS
# The final stage writes one file per corner where it has them. The kit has one set of
# extraction rules, so a corner without its own file gets the same rules extracted here.
set spef $out/${top}_$corner.spef
if {$::env(HANDOFF_FINAL_SPEF) ne ""} {
  file copy -force $::env(HANDOFF_FINAL_SPEF) $spef
  puts "HANDOFF $corner parasitics copied from $::env(HANDOFF_FINAL_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "HANDOFF $corner parasitics extracted with $platform/rcx_patterns.rules"
}
read_spef $spef

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the constraints are read once the
# parasitics are in. A constraint that matches nothing stops the model.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(HANDOFF_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "$::env(HANDOFF_SDC) does not match the design"
}
set_propagated_clock [all_clocks]

# TIMING MODEL
# The slacks are for the log only. Without the input driver, hold from an input port reads
# lower here than in the final stage.
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
report_worst_slack -max
report_worst_slack -min
report_tns
