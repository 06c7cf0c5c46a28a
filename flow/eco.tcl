source [file join [file dirname [info script]] corners.tcl]

read_db $::env(ECO_INPUT_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# MODES
# Sign-off times the shift mode too, where clk and cfg_clk are one tester clock, so paths
# between the two domains and the scan input into the register port's chain register are
# timed for hold there alone. The ECO times both modes, each at SS and FF, on the extracted
# wires.
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_INPUT_DIR)/$::env(TOP).spef
}
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

# Setup at SS, hold in both modes, and the limits on slew, capacitance and fanout. Sign-off's
# own extraction read the FF hold slack 2.5 ps lower than this one, so hold under 5 ps counts.
set hold_margin 5.0
proc violations {} {
  set found {}
  if {[worst_slack -max -corner slow] < 0} {
    lappend found "setup [worst_slack -max -corner slow] ps"
  }
  foreach scene {fast shift_slow shift_fast} {
    if {[worst_slack -min -corner $scene] < $::hold_margin} {
      lappend found "hold [worst_slack -min -corner $scene] ps at $scene"
    }
  }
  foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    if {$count > 0} {
      lappend found "$count $limit"
    }
  }
  return $found
}

# The pins of every signal net and the place and cell of every instance, to find what the
# repair changed.
proc netlist_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set before [violations]
puts "ECO violations after routing: [expr {[llength $before] ? [join $before {, }] : {none}}]"

# ECO ROUND
# Only a routed database with violations is changed. The repair works on the extracted
# wires, and nets whose pins changed or moved lose their wires and are routed again.
if {[llength $before]} {
  remove_fillers
  set old [netlist_state]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10

  # Hold repair leaves the endpoints that only the shift mode times, and sometimes a few
  # others. Each gets buffers in front of its pin, one a round.
  set delay_buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach scene {fast shift_slow shift_fast} {
      foreach path [find_timing_paths -path_delay min -corner $scene -slack_max $hold_margin \
          -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} {
          puts "ECO hold at port [get_full_name $pin] is left: [get_property $path slack] ps"
        } else {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
    foreach pin [dict keys $pins] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
        -buffer_name eco_hold_$delay_buffers -net_name eco_hold_net_$delay_buffers
      incr delay_buffers
    }
  }
  puts "ECO hold buffers before single pins: $delay_buffers"
  detailed_placement

  set new [netlist_state]
  set moved {}
  dict for {name place} [dict get $new inst] {
    if {![dict exists $old inst $name] || [dict get $old inst $name] ne $place} {
      lappend moved [$block findInst $name]
    }
  }
  set touched [dict create]
  dict for {name pins} [dict get $new net] {
    if {![dict exists $old net $name] || [dict get $old net $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO [llength $moved] instances new or moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUTPUT_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# FINAL FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(ECO_OUTPUT_DIR)/$::env(TOP).odb
write_def $::env(ECO_OUTPUT_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(ECO_OUTPUT_DIR)/$::env(TOP).v
write_sdc $::env(ECO_OUTPUT_DIR)/$::env(TOP).sdc

if {[llength $before]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_OUTPUT_DIR)/$::env(TOP).spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_OUTPUT_DIR)/$::env(TOP).spef
  }
} else {
  file copy -force $::env(ECO_INPUT_DIR)/$::env(TOP).spef $::env(ECO_OUTPUT_DIR)/$::env(TOP).spef
}

# REPORTS
set after [violations]
puts "ECO violations in the final database: [expr {[llength $after] ? [join $after {, }] : {none}}]"
report_clock_figures "final"
foreach scene $scenes {
  puts [format "ECO %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $scene \
    [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner shift_fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::env(ECO_OUTPUT_DIR)/timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $::env(ECO_OUTPUT_DIR)/timing.rpt
report_design_area
