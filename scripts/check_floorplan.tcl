set failures 0

proc rule {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc find_macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no $master_name instance matches $pattern"
}

# Loads of a net, followed through the buffers and inverters that repair and the clock tree
# add, each with the number of inversions on its way; a port load is given by its port.
proc sinks {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    # A clock gate passes its clock input on, so that the registers behind a leaf gate count
    # as sinks of the clock.
    set gated_clock [expr {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"}]
    set kind ""
    if {[regexp {^(BUF|INV|CKINV)} $master_name -> kind] || $gated_clock} {
      set parity [expr {$kind eq "INV" || $kind eq "CKINV" ? 1 - $inversions : $inversions}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [sinks [$output getNet] $parity]]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

proc check_all {} {
  set block [ord::get_db_block]
  set tolerance 0.27

  # CORE
  set rows_x0 1e12
  set rows_y0 1e12
  set rows_x1 -1e12
  set rows_y1 -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_x0 [expr {min($rows_x0, [microns [$box xMin]])}]
    set rows_y0 [expr {min($rows_y0, [microns [$box yMin]])}]
    set rows_x1 [expr {max($rows_x1, [microns [$box xMax]])}]
    set rows_y1 [expr {max($rows_y1, [microns [$box yMax]])}]
  }
  set core_width [expr {$rows_x1 - $rows_x0}]
  set core_height [expr {$rows_y1 - $rows_y0}]
  rule square_core [expr {abs($core_width - $core_height) < 0.001}] \
    [format "core %.3f x %.3f um" $core_width $core_height]

  # FROZEN OUTLINE
  # The specification freezes the outline: a 189.00 um square die with a 184.68 um square core
  # inset 2.16 um on every side.
  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set frozen_die {0.0 0.0 189.0 189.0}
  set frozen_core {2.16 2.16 186.84 186.84}
  set outline_ok 1
  foreach value $die_box expected $frozen_die {
    if {abs($value - $expected) > 0.0005} {
      set outline_ok 0
    }
  }
  rule frozen_die $outline_ok [format "die %.3f %.3f %.3f %.3f um, frozen 0 0 189.000 189.000" {*}$die_box]
  set core_ok 1
  foreach value [list $rows_x0 $rows_y0 $rows_x1 $rows_y1] expected $frozen_core {
    if {abs($value - $expected) > 0.0005} {
      set core_ok 0
    }
  }
  rule frozen_core $core_ok [format "rows span %.3f %.3f %.3f %.3f um, frozen 2.160 2.160 186.840 186.840" \
    $rows_x0 $rows_y0 $rows_x1 $rows_y1]

  # UTILIZATION
  # Cells of the synthesized netlist, each flop at the area of the scan flop that replaces it
  set netlist [open $::env(NETLIST)]
  set cell_area 0.0
  set macro_area 0.0
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $line -> master_name]} {
      continue
    }
    regsub {^DFFHQN} $master_name SDFH master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $netlist
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  # The frozen outline is held between 53.0% and 54.5%, the floor lowered from 53.5% for
  # release 1.3 (see the specification's Floorplan section).
  rule utilization [expr {$utilization >= 53.0 && $utilization <= 54.5 && $cell_area > 0 && $macro_area > 0}] \
    [format "%.2f%% (cells %.1f um2 with scan flops, macros %.1f um2), target 54%%, 53.0 to 54.5" \
      $utilization $cell_area $macro_area]

  # KEEP-OUTS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  rule macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      rule keep_out 0 "[plain_name $inst] has no halo"
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set intruding 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        incr intruding
      }
    }
    rule keep_out [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0 && $intruding == 0}] \
      [format "%s halo %.2f %.2f %.2f %.2f um, %d rows inside it" [plain_name $inst] \
        [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]] $intruding]
  }

  # WEIGHT BUFFERS
  # Two pairs flush with the north edge, the left macro of each mirrored, so both pin edges
  # face the pair's channel
  foreach pair {{u_mask0 u_mask1} {u_value0 u_value1}} {
    lassign $pair left_name right_name
    set left [find_macro fakeram_256x128 *$left_name*]
    set right [find_macro fakeram_256x128 *$right_name*]
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set gap_left [expr {$rows_y1 - [microns [[$left getBBox] yMax]]}]
    set gap_right [expr {$rows_y1 - [microns [[$right getBBox] yMax]]}]
    rule weight_pair [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && $channel >= 12.0}] \
      [format "%s %s and %s %s, pin channel %.2f um (at least 12)" $left_name [$left getOrient] \
        $right_name [$right getOrient] $channel]
    rule weight_north [expr {abs($gap_left) <= $tolerance && abs($gap_right) <= $tolerance}] \
      [format "%s and %s end %.3f and %.3f um below the core's north edge" $left_name $right_name $gap_left $gap_right]
  }

  # RING BANKS
  # A 2 x 2 block against the east edge, a little north of the middle, inner column mirrored
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 4} {
    error "[llength $banks] ring banks"
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set inner [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $banks 0 1]]
  set outer [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $banks 2 3]]
  set columns_aligned [expr {[[[lindex $inner 0] getBBox] xMin] == [[[lindex $inner 1] getBBox] xMin] && \
    [[[lindex $outer 0] getBBox] xMin] == [[[lindex $outer 1] getBBox] xMin]}]
  set orientations {}
  foreach bank [concat $inner $outer] {
    lappend orientations [$bank getOrient]
  }
  set stacked 1
  foreach column [list $inner $outer] {
    set gap [microns [expr {[[[lindex $column 1] getBBox] yMin] - [[[lindex $column 0] getBBox] yMax]}]]
    # The upper bank stands a routing gap of under 1 um above the lower one.
    if {$gap < 0 || $gap > 1.0} {
      set stacked 0
    }
  }
  set channel [microns [expr {[[[lindex $outer 0] getBBox] xMin] - [[[lindex $inner 0] getBBox] xMax]}]]
  set east_gap [expr {$rows_x1 - [microns [[[lindex $outer 0] getBBox] xMax]]}]
  set block_middle [expr {([microns [[[lindex $inner 0] getBBox] yMin]] + [microns [[[lindex $inner 1] getBBox] yMax]]) / 2}]
  set core_middle [expr {($rows_y0 + $rows_y1) / 2}]
  rule ring_block [expr {$columns_aligned && $stacked && $orientations eq {MY MY R0 R0} && $channel >= 12.0}] \
    [format "columns aligned %d, stacked %d, orientations inner %s outer %s, pin channel %.2f um" \
      $columns_aligned $stacked [lrange $orientations 0 1] [lrange $orientations 2 3] $channel]
  rule ring_east [expr {abs($east_gap) <= $tolerance}] [format "outer column %.3f um from the east edge" $east_gap]
  rule ring_height [expr {$block_middle >= $core_middle && $block_middle <= $core_middle + 0.15 * $core_height}] \
    [format "block middle %.2f um, core middle %.2f um" $block_middle $core_middle]

  # PINS
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set middle_y [expr {($die_y0 + $die_y1) / 2}]
  set corner [expr {round(0.1 * ($die_x1 - $die_x0))}]
  set interfaces {
    wt_ {$side eq "west" && $y >= $middle_y}
    cfg_ {$side eq "west" && $y < $middle_y}
    feat_ {$side eq "south" && $x < $middle_x}
    res_ {$side eq "south" && $x > $middle_x}
    scan_ {$side eq "south" && $x - $die_x0 <= $corner}
    clk {($side eq "south" || $side eq "west") && $x - $die_x0 <= $corner && $y - $die_y0 <= $corner}
    rst_n {($side eq "south" || $side eq "west") && $x - $die_x0 <= $corner && $y - $die_y0 <= $corner}
  }
  set max_level [[[$block getTech] findLayer M7] getRoutingLevel]
  foreach {prefix condition} $interfaces {
    set count 0
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $prefix* [$bterm getName]]} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side none
      if {[$box xMin] == $die_x0} {
        set side west
      } elseif {[$box xMax] == $die_x1} {
        set side east
      } elseif {[$box yMin] == $die_y0} {
        set side south
      } elseif {[$box yMax] == $die_y1} {
        set side north
      }
      set too_high 0
      foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} {
            set too_high 1
          }
        }
      }
      if {![expr $condition] || $too_high} {
        lappend misplaced [$bterm getName]
      }
    }
    rule pins_[string trimright $prefix _] [expr {$count > 0 && [llength $misplaced] == 0}] \
      "$count pins, [llength $misplaced] off their edge or above M7 [lrange $misplaced 0 4]"
  }

  # ROUTING LAYERS
  # Signals on M1 to M7 in the flow's settings and in any routing so far, supply straps on
  # M1, M2, M8 and M9 only. The via stacks between them leave small fill on the layers they cross.
  set settings {}
  foreach script [glob -nocomplain [file join $::env(FLOW_SCRIPTS) *.tcl]] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_routing_layers\s} $line]} {
        lappend settings $line
      }
    }
    close $file
  }
  set settings_ok [expr {[llength $settings] > 0}]
  foreach line $settings {
    foreach {-> low high} [regexp -all -inline {(M\d)-(M\d)} $line] {
      if {[[[$block getTech] findLayer $high] getRoutingLevel] > $max_level} {
        set settings_ok 0
      }
    }
  }
  rule routing_settings $settings_ok "[llength $settings] settings: [join $settings {; }]"

  set def [open $::env(CHECK_DEF)]
  set section ""
  set high_wires 0
  while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\s} $line -> keyword]} {
      set section [expr {$keyword eq "NETS" ? "nets" : ""}]
    }
    if {$section eq "nets" && [regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\s} $line]} {
      incr high_wires
    }
  }
  close $def
  rule signal_layers [expr {$high_wires == 0}] "$high_wires signal wire segments above M7"

  set strap_layers [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      rule supply_layers 0 "no $net_name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          dict set strap_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set layers [lsort [dict keys $strap_layers]]
  set other_layers {}
  foreach layer $layers {
    if {$layer ni {M1 M2 M8 M9}} {
      lappend other_layers $layer
    }
  }
  rule supply_layers [expr {"M9" in $layers && [llength $other_layers] == 0}] "supply wires on $layers"

  # SCAN CHAINS
  # Each chain is followed from scan_in through the SI pins to scan_out.
  set scan_en [$block findNet scan_en]
  set enable_pins [dict create]
  foreach sink [sinks $scan_en] {
    lassign $sink iterm inversions
    if {[string match *dbITerm* $iterm] && $inversions == 0} {
      dict set enable_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
  set cfg_flops [dict create]
  foreach sink [sinks [[$block findBTerm cfg_clk] getNet]] {
    set iterm [lindex $sink 0]
    if {[string match *dbITerm* $iterm] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      dict set cfg_flops [[$iterm getInst] getName] 1
    }
  }
  set scan_flops 0
  set missing_enable {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" || [string match ICG* $master_name]} {
      if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
      }
      if {![dict exists $enable_pins [$inst getName]/SE]} {
        lappend missing_enable [plain_name $inst]
      }
    }
  }
  rule scan_enable [expr {[llength $missing_enable] == 0}] \
    "[llength $missing_enable] scan flops or clock gates without scan_en on SE [lrange $missing_enable 0 4]"

  set instance_count [llength [$block getInsts]]
  set lengths {}
  set chained 0
  set cfg_heads 0
  set chain_faults {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set members {}
    set kinds {}
    set end ""
    while {1} {
      set next ""
      foreach sink [sinks $net] {
        set load [lindex $sink 0]
        if {[string match *dbBTerm* $load]} {
          if {[string match scan_out* [$load getName]]} {
            set end [$load getName]
          }
          continue
        }
        set pin [[$load getMTerm] getName]
        set inst [$load getInst]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
          set next $inst
        }
      }
      if {$next eq "" || [llength $members] > $instance_count} {
        break
      }
      lappend members $next
      set output [$next findITerm QN]
      if {$output eq "NULL"} {
        set output [$next findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set flops {}
    set pattern ""
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      if {[string match DLL* $master_name]} {
        append pattern L
      } elseif {[dict exists $cfg_flops [$inst getName]]} {
        append pattern C
        lappend flops $inst
      } else {
        append pattern F
        lappend flops $inst
      }
      if {![string match SDFH* $master_name] && ![string match DLL* $master_name]} {
        lappend chain_faults "chain $chain holds [plain_name $inst] ($master_name)"
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at '$end'"
    }
    if {[llength $flops] == 0} {
      lappend chain_faults "chain $chain holds no flop"
    } elseif {[string match *stage1* [plain_name [lindex $flops end]]]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [plain_name [lindex $flops end]]"
    }
    if {[string first C $pattern] >= 0} {
      if {[regexp {^C+LF+$} $pattern] && [regexp -all C $pattern] == [dict size $cfg_flops]} {
        incr cfg_heads
      } else {
        lappend chain_faults "chain $chain mixes cfg_clk flops otherwise than as its head before a lockup latch"
      }
    } elseif {[string first L $pattern] >= 0} {
      lappend chain_faults "chain $chain has a lockup latch without cfg_clk flops"
    }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
  }
  set shortest 0
  set longest 0
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
  }
  rule scan_chains [expr {[llength $lengths] == 8 && $shortest > 0 && $longest - $shortest <= 1 && $chained == $scan_flops}] \
    "8 chains wanted, [llength $lengths] found, lengths $shortest to $longest, $chained of $scan_flops scan flops chained"
  rule scan_cfg_head [expr {$cfg_heads == 1 && [dict size $cfg_flops] > 0}] \
    "[dict size $cfg_flops] cfg_clk flops, heading $cfg_heads chain before a lockup latch"
  rule scan_structure [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

  set synchronizer_flops 0
  foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      incr synchronizer_flops
    }
  }
  rule reset_synchronizers [expr {$synchronizer_flops == 4}] \
    "$synchronizer_flops asynchronous-reset flops, all outside the chains"
}

# The placed DEF, the synthesized netlist and the flow's scripts; anything unreadable fails.
if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  check_all
} message]} {
  puts "FAIL readable: $message"
  incr failures
}
puts "floorplan rules: $failures failed"
exit [expr {$failures > 0}]
