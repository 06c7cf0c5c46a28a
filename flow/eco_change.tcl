source [file join [file dirname [info script]] corners.tcl]

read_db $::env(CHANGE_START_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set prefix $::env(CHANGE_PREFIX)
set out $::env(CHANGE_OUTPUT_DIR)

# MODES
# As in the release ECO: the functional mode at SS and FF, the shift mode at both, on the start
# database's parasitics until the change is extracted.
read_constraints $::env(SDC) func
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(CHANGE_START_DIR)/$::env(TOP).spef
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
report_slack start
set start_hold [worst_slack -min -corner fast]

# START STATE
# The pins of every signal net and the place of every instance, to find the nets that must be
# routed again, and each instance's placement status, so that only new cells are legalized.
source [file join [file dirname [info script]] change_routing.tcl]

remove_fillers
set start_state [netlist_state]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# PATCH
# The patch, written from the new netlist, creates the cone cells and the added registers and
# moves each changed register's data pin onto its new cone.
set new_cells {}
set added_registers {}
set tie_nets [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc leaf_net {kind name pin} {
  if {$kind eq "port"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "the database has no port net $name"
    }
    return [$bterm getNet]
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${::prefix}_[llength $::new_cells]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

proc cone_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc constant_net {value} {
  if {![dict exists $::tie_nets $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set name ${::prefix}_tie_$value
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::new_cells $tie
    dict set ::tie_nets $value $net
  }
  return [dict get $::tie_nets $value]
}

# An added register is a scan flop from the start, like every flop of the database. Its clock
# pin is joined once it is placed. Its name escapes the bit brackets as the netlist reader
# does for the start's flops, or the extracted parasitics would not match it.
proc add_register {name master peers} {
  if {![regsub {^DFFHQN} $master SDFH scan_master]} {
    error "added register $name is a $master, which has no scan twin"
  }
  set name [string map {\[ \\\[ \] \\\]} $name]
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $scan_master] $name]
  [$flop findITerm QN] connect [odb::dbNet_create [ord::get_db_block] ${::prefix}_[llength $::new_cells]_qn]
  lappend ::new_cells $flop
  lappend ::added_registers [list $flop $peers]
}

proc add_cone_cell {name master source pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "can't create $name ($master) for $source"
  }
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $cell
}

set sweep_start {}
set changed_registers {}
proc connect_data {name net} {
  lappend ::changed_registers $name
  set pin [[find_inst $name] findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ::sweep_start [[$driver getInst] getName]
      }
    }
  }
  $pin disconnect
  $pin connect $net
}

source $::env(CHANGE_PATCH)
puts "CHANGE [llength $new_cells] cells created, [llength $added_registers] of them added registers"

# DEAD GATES
# The sweep starts at the old drivers of the moved data pins. A start cell that now drives
# nothing is removed, and then the cells before it, until every cell left drives a load.
# Registers, macros, clock gates and cells without an output are never removed.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set candidates [lsort -unique $sweep_start]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $new_names $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![drives_nothing $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [[$driver getInst] getName]
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $net
      }
    }
    lappend removed "$name [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "CHANGE [llength $removed] start cells removed as dead"
foreach line $removed {
  puts "CHANGE   removed $line"
}

# FIRST PLACES
# Each new cell starts at the mean place of the pins it connects to, new cells included, and
# then settles in a few rounds before legalization.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend places $cell
      }
    }
  }
  return $places
}

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach cell $new_cells {
  dict set place $cell [list $core_x $core_y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $cell] {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] x y
        set weight 0.2
      } else {
        lassign [$other getLocation] x y
        set weight 1.0
      }
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set count [expr {$count + $weight}]
    }
    if {$count > 0} {
      dict set place $cell [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach cell $new_cells {
  $cell setLocation {*}[dict get $place $cell]
  $cell setPlacementStatus PLACED
}

# BUFFERED LEAVES
# A cone input on a net that feeds a tree of buffers, such as the compute reset, is moved to the
# branch of that tree whose driver lies nearest, so the new cell neither loads the root nor
# needs a long wire.
proc buffer_branches {net} {
  set branches [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend branches [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $branches
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set retapped 0
foreach cell $new_cells {
  lassign [dict get $place $cell] cell_x cell_y
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match ${prefix}* [$net getName]]} {
      continue
    }
    set branches [buffer_branches $net]
    if {[llength $branches] < 2} {
      continue
    }
    set best $net
    set best_distance ""
    foreach branch $branches {
      set driver [driver_place $branch]
      if {$driver eq ""} {
        continue
      }
      set distance [expr {abs([lindex $driver 0] - $cell_x) + abs([lindex $driver 1] - $cell_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "CHANGE $retapped cone inputs moved to a nearer branch of their buffer tree"

# CLOCKS OF ADDED REGISTERS
# Each added flop takes the leaf clock net of the nearest flop that shares its clock in the new
# netlist, so the tree gains a sink and no buffer.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach entry $added_registers {
  lassign $entry flop peers
  set nearest ""
  foreach peer $peers {
    set inst [find_inst $peer]
    if {$nearest eq "" || [distance $flop $inst] < [distance $flop $nearest]} {
      set nearest $inst
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  puts "CHANGE clock of [$flop getName] from net [[[$nearest findITerm CLK] getNet] getName], beside [$nearest getName]"
}

# SCAN CHAINS
# The chains are traced from scan_in through buffers, inverters and the lockup latch. Each
# added flop enters the chain whose nearest clk flop is closest, among the chains that then
# stay within one flop of each other, just ahead of that flop.
proc next_member {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return ""
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  error "a scan chain ends at net [$net getName] without reaching scan_out"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The scan enable comes from the leaf of its buffer tree that serves the nearest start flop.
proc nearest_scan_flop {flop} {
  set nearest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [lsearch -exact $::new_cells $inst] >= 0} {
      continue
    }
    if {$nearest eq "" || [distance $flop $inst] < [distance $flop $nearest]} {
      set nearest $inst
    }
  }
  return $nearest
}

set scan_reach 20000
set scan_buffers 0
proc scan_buffer {net beside kind} {
  set name ${::prefix}_scan_${kind}_$::scan_buffers
  incr ::scan_buffers
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  dict set ::place $buffer [$beside getLocation]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm Y] connect $output
  lappend ::new_cells $buffer
  return $output
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set clocked_by_clk [expr {$chain != 0}]
  set flop [next_member [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne ""} {
    if {[[$flop findITerm SI] getNet] eq [$block findNet scan_lockup_q]} {
      set clocked_by_clk 1
    }
    lappend members [list $flop $clocked_by_clk]
    set flop [next_member [[$flop findITerm QN] getNet]]
  }
  lappend chains $members
}

proc chain_lengths {} {
  set lengths {}
  foreach members $::chains {
    lappend lengths [llength $members]
  }
  return $lengths
}
puts "CHANGE scan chain lengths at the start: [chain_lengths]"

foreach entry $added_registers {
  set flop [lindex $entry 0]
  set lengths [chain_lengths]
  set best ""
  for {set chain 0} {$chain < 8} {incr chain} {
    set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    if {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial] > 1} {
      continue
    }
    set position 0
    foreach member [lindex $chains $chain] {
      lassign $member other clocked_by_clk
      if {$clocked_by_clk && ($best eq "" || [distance $flop $other] < [lindex $best 2])} {
        set best [list $chain $position [distance $flop $other] $other]
      }
      incr position
    }
  }
  lassign $best chain position length other
  set si [$other findITerm SI]
  set previous [$si getNet]
  set source [driver_of $previous]

  # A far flop's output net carries its function too, so a buffer beside it takes the chain
  # over the distance. Likewise a buffer beside the added flop drives the way to a far next
  # flop, which keeps the long wire off the added flop's own loads.
  if {[[$source getMaster] isSequential] && [distance $source $flop] > $scan_reach} {
    set previous [scan_buffer $previous $source tap]
  }
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect [[[nearest_scan_flop $flop] findITerm SE] getNet]
  $si disconnect
  set next [[$flop findITerm QN] getNet]
  if {[distance $flop $other] > $scan_reach} {
    set next [scan_buffer $next $flop drive]
  }
  $si connect $next
  set members [lindex $chains $chain]
  lset chains $chain [linsert $members $position [list $flop 1]]
  puts [format "CHANGE scan: %s joins chain %d ahead of %s, %.1f um away" [$flop getName] $chain [$other getName] \
    [expr {$length / 1000.0}]]
}
puts "CHANGE scan chain lengths after the change: [chain_lengths]"

# LEGALIZATION
# Every start cell is locked, so that only the new cells move.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect
set moves {}
foreach cell $new_cells {
  lassign [dict get $place $cell] x y
  lassign [$cell getLocation] placed_x placed_y
  lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
}
puts [format "CHANGE legalization moved the new cells by %.1f um at most, %.1f um on average" \
  [tcl::mathfunc::max {*}$moves] [expr {[tcl::mathfunc::round [expr {100 * [::tcl::mathop::+ {*}$moves] / [llength $moves]}]] / 100.0}]]
foreach entry $added_registers {
  set flop [lindex $entry 0]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap cell $new_cells {$cell getName}]} {
      puts [format "CHANGE %s drives %s/%s, %.1f um away" [$flop getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {[distance $flop [$iterm getInst]] / 1000.0}]]
    }
  }
}

# ROUTING
route_touched $start_state change

# FINAL FILES
# The database and DEF are written before extraction, which drops the router's patches. The
# last repairs, a stage of their own, read the list of changed pins and the start's worst
# hold slack.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$::env(TOP).v
write_sdc $out/$::env(TOP).sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(TOP).spef
foreach scene $scenes {
  read_spef -corner $scene $out/$::env(TOP).spef
}
puts "CHANGE [llength $new_cells] cells added, [llength $removed] removed"

set changed_pins {}
foreach entry $added_registers {
  foreach pin {D SI} {
    lappend changed_pins "[[lindex $entry 0] getName]/$pin"
  }
}
foreach name $changed_registers {
  lappend changed_pins "$name/D"
}
set file [open $out/changed_pins.txt w]
puts $file [join $changed_pins \n]
close $file
set file [open $out/start_hold.txt w]
puts $file $start_hold
close $file

# REPORTS
report_slack routed
report_clock_figures "change"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner shift_fast -group_path_count 10 -format end
foreach entry $added_registers {
  set flop [lindex $entry 0]
  if {[catch {sta::find_pin "[$flop getName]/D"} pin] || $pin eq ""} {
    puts "CHANGE no timing pin for [$flop getName]/D"
    continue
  }
  report_checks -through $pin -path_delay max -corner slow -format end
  report_checks -through $pin -path_delay min -corner fast -format end
}
report_design_area
