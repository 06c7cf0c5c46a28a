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

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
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

# Driver of a clock net, followed back through the buffers and inverters of the clock tree
proc clock_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc check_all {} {
  set block [ord::get_db_block]
  set tolerance 0.27

  # OUTLINE
  # Die, core, utilization range, macro places, pins and spare-cell pitch of the outline that make
  # names. Sourced here, its numbers are local to this procedure.
  source $::env(OUTLINE_FILE)
  set outline [regsub {^outline_} [file rootname [file tail $::env(OUTLINE_FILE)]] {}]
  set die_side [expr {$core_side + 2 * $margin}]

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
  # A square die with a square core inset by the margin on every side
  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set frozen_die [list 0.0 0.0 $die_side $die_side]
  set frozen_core [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
  set outline_ok 1
  foreach value $die_box expected $frozen_die {
    if {abs($value - $expected) > 0.0005} {
      set outline_ok 0
    }
  }
  rule frozen_die $outline_ok [format "die %.3f %.3f %.3f %.3f um, %s outline 0 0 %.3f %.3f" {*}$die_box \
    $outline $die_side $die_side]
  set core_ok 1
  foreach value [list $rows_x0 $rows_y0 $rows_x1 $rows_y1] expected $frozen_core {
    if {abs($value - $expected) > 0.0005} {
      set core_ok 0
    }
  }
  rule frozen_core $core_ok [format "rows span %.3f %.3f %.3f %.3f um, %s outline %.3f %.3f %.3f %.3f" \
    $rows_x0 $rows_y0 $rows_x1 $rows_y1 $outline {*}$frozen_core]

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
  # The standard outline's floor was lowered from 53.5% to 53.0% for release 1.3, whose netlist
  # came out about 0.2 points smaller on the frozen outline, since no logic is added to reach a
  # size. The compact outline is held within a point of its 70%.
  lassign $utilization_range low high
  rule utilization [expr {$utilization >= $low && $utilization <= $high && $cell_area > 0 && $macro_area > 0}] \
    [format "%.2f%% (cells %.1f um2 with scan flops, macros %.1f um2), %s outline %.1f to %.1f" \
      $utilization $cell_area $macro_area $outline $low $high]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  rule macro_count [expr {[llength $macros] == [llength $macro_places] / 5}] \
    "[llength $macros] macros, [expr {[llength $macro_places] / 5}] in the $outline outline"

  # MACRO PLACES
  # Master, orientation and lower-left corner of each macro as the outline lists them. The
  # outline is frozen, and chip integration's abstract depends on these places.
  foreach {master_name pattern orientation x y} $macro_places {
    set matches {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      rule macro_place 0 "[llength $matches] $master_name instances match $pattern"
      continue
    }
    set inst [lindex $matches 0]
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [microns $placed_x]
    set placed_y [microns $placed_y]
    rule macro_place [expr {[$inst getOrient] eq $orientation && abs($placed_x - $x) <= 0.0005 && abs($placed_y - $y) <= 0.0005}] \
      [format "%s %s %s at %.3f %.3f um, %s outline %s at %.3f %.3f" [plain_name $inst] $master_name [$inst getOrient] \
        $placed_x $placed_y $outline $orientation $x $y]
  }

  # KEEP-OUTS
  # The outline's halo on every side, free of rows, keeps cells off the macro pins.
  foreach inst $macros {
    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL"} {
      rule keep_out 0 "[plain_name $inst] has no halo"
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$inst_halo xMin]}]
    set y0 [expr {[$box yMin] - [$inst_halo yMin]}]
    set x1 [expr {[$box xMax] + [$inst_halo xMax]}]
    set y1 [expr {[$box yMax] + [$inst_halo yMax]}]
    set intruding 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        incr intruding
      }
    }
    set sides [list [microns [$inst_halo xMin]] [microns [$inst_halo yMin]] [microns [$inst_halo xMax]] [microns [$inst_halo yMax]]]
    set halo_ok 1
    foreach side $sides {
      if {abs($side - $halo) > 0.0005} {
        set halo_ok 0
      }
    }
    rule keep_out [expr {$halo_ok && $intruding == 0}] \
      [format "%s halo %.2f %.2f %.2f %.2f um (%s outline %.2f), %d rows inside it" [plain_name $inst] {*}$sides \
        $outline $halo $intruding]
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
  # A 2 x 2 block with the inner column mirrored. Its place is the outline's, held above.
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
  rule ring_block [expr {$columns_aligned && $stacked && $orientations eq {MY MY R0 R0} && $channel >= 12.0}] \
    [format "columns aligned %d, stacked %d, orientations inner %s outer %s, pin channel %.2f um" \
      $columns_aligned $stacked [lrange $orientations 0 1] [lrange $orientations 2 3] $channel]

  # PINS
  # Each interface on its edge within the outline's span, measured at the pin's middle from the
  # die's southwest corner, on M7 or below. The SoC routes to these spans, and a port that no
  # span names would be placed anywhere.
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set edge_sides {left west bottom south right east top north}
  set max_level [[[$block getTech] findLayer M7] getRoutingLevel]
  set planned [dict create]
  foreach {prefixes edge low high} $pin_plan {
    set wanted [dict get $edge_sides $edge]
    set positions {}
    set misplaced {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $planned $name]} {
        continue
      }
      set member 0
      foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
          set member 1
        }
      }
      if {!$member} {
        continue
      }
      dict set planned $name 1
      set box [$bterm getBBox]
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
      if {$side in {west east}} {
        set along [microns [expr {([$box yMin] + [$box yMax]) / 2 - $die_y0}]]
      } else {
        set along [microns [expr {([$box xMin] + [$box xMax]) / 2 - $die_x0}]]
      }
      lappend positions [list $name $along]
      set too_high 0
      foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} {
            set too_high 1
          }
        }
      }
      if {$side ne $wanted || $along < $low || $along > $high || $too_high} {
        lappend misplaced $name
      }
    }
    set label [join [lmap prefix $prefixes {string trimright $prefix _}] _]
    rule pins_$label [expr {[llength $positions] > 0 && [llength $misplaced] == 0}] \
      "[llength $positions] pins, $outline outline $wanted edge $low to $high um, [llength $misplaced] off it or above M7 [lrange $misplaced 0 4]"

    # An outline that keeps another layout's pin order lists each interface's pins from the
    # southwest corner along the edge. The SoC's bus routes keep their bit order only if the
    # pins do.
    if {[info exists pin_order] && [dict exists $pin_order $prefixes]} {
      set placed_order [lmap item [lsort -real -index 1 $positions] {lindex $item 0}]
      set listed_order [dict get $pin_order $prefixes]
      set first -1
      for {set index 0} {$index < max([llength $placed_order], [llength $listed_order])} {incr index} {
        if {[lindex $placed_order $index] ne [lindex $listed_order $index]} {
          set first $index
          break
        }
      }
      if {$first < 0} {
        set detail "[llength $placed_order] pins in the listed order"
      } else {
        set detail "[llength $placed_order] pins, position $first holds '[lindex $placed_order $first]', listed '[lindex $listed_order $first]'"
      }
      rule pin_order_$label [expr {$first < 0}] $detail
    }
  }
  set unplanned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
      lappend unplanned [$bterm getName]
    }
  }
  rule pins_planned [expr {[llength $unplanned] == 0}] \
    "[dict size $planned] pins in the $outline pin plan, [llength $unplanned] in none [lrange $unplanned 0 4]"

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

  # SPARE CELLS
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [plain_name $inst] -> group cell]} {
      dict lappend groups $group [list $cell $inst]
    }
  }
  set spares {}
  foreach group [dict keys $groups] {
    foreach member [dict get $groups $group] {
      lappend spares [list $group {*}$member]
    }
  }
  # An outline without a spare pitch has no groups.
  if {$spare_pitch <= 0} {
    rule spare_cells [expr {[llength $spares] == 0}] \
      "no spare groups in the $outline outline, [llength $spares] spare cells found"
    return
  }

  # Every group holds the cells of the lowest-numbered one, so that a metal change finds the
  # same cells wherever it looks.
  set first_group [lindex [lsort -integer [dict keys $groups]] 0]
  set group_cells {}
  foreach member [dict get $groups $first_group] {
    lassign $member cell inst
    lappend group_cells "$cell [[$inst getMaster] getName]"
  }
  set group_cells [lsort $group_cells]
  set odd_groups {}
  dict for {group members} $groups {
    set cells {}
    foreach member $members {
      lassign $member cell inst
      lappend cells "$cell [[$inst getMaster] getName]"
    }
    if {[lsort $cells] ne $group_cells} {
      lappend odd_groups $group
    }
  }
  rule spare_groups [expr {[dict size $groups] > 0 && [llength $odd_groups] == 0 && "tie_low TIELOx1_ASAP7_75t_R" in $group_cells}] \
    "[dict size $groups] groups of [llength $group_cells] cells, [llength $odd_groups] unlike group $first_group [lrange $odd_groups 0 4]"

  # FIRM keeps the placer and the clock tree from moving a group away from its listed place. DEF
  # has no FIRM status, so a FIRM cell is read back from a DEF as FIXED.
  set loose {}
  foreach spare $spares {
    lassign $spare group cell inst
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
      lappend loose "[plain_name $inst] [$inst getPlacementStatus]"
    }
  }
  rule spare_firm [expr {[llength $loose] == 0}] "[llength $spares] spare cells, [llength $loose] movable [lrange $loose 0 3]"

  # Every input but a flop's clock on the group's tie net, which the group's TIELO alone drives
  # and only the group's own cells load. A floating input would draw crowbar current, and a
  # shared tie net would tie one group's change to another.
  set tie_faults {}
  foreach spare $spares {
    lassign $spare group cell inst
    set flop [string match DFF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
        lappend tie_faults "[plain_name $inst]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
  foreach group [dict keys $groups] {
    set net [$block findNet spare_${group}_tie]
    if {$net eq "NULL"} {
      lappend tie_faults "no net spare_${group}_tie"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![regexp "^spare_${group}_" [plain_name $load]]} {
        lappend tie_faults "[plain_name $load] on spare_${group}_tie"
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $load
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_faults "a port on spare_${group}_tie"
    }
    if {[llength $drivers] != 1 || [plain_name [lindex $drivers 0]] ne "spare_${group}_tie_low" || \
        ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
      lappend tie_faults "spare_${group}_tie driven by [lmap driver $drivers {plain_name $driver}]"
    }
  }
  rule spare_ties [expr {[llength $tie_faults] == 0}] "[llength $tie_faults] faults [lrange $tie_faults 0 3]"

  # An open output draws only leakage and drives no net of the design.
  set driving {}
  foreach spare $spares {
    lassign $spare group cell inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$cell ne "tie_low" || [[$iterm getNet] getName] ne "spare_${group}_tie"} {
        lappend driving "[plain_name $inst]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  rule spare_outputs [expr {[llength $driving] == 0}] "[llength $driving] spare outputs connected [lrange $driving 0 3]"

  # A spare flop is a gated sink of the clock tree, on the output of a leaf gate. Timing sign-off
  # refuses an unclocked register, and a gated one toggles only while its unit runs.
  set spare_flops 0
  set unclocked {}
  foreach spare $spares {
    lassign $spare group cell inst
    if {![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    incr spare_flops
    set clock_pin [$inst findITerm CLK]
    set gate ""
    if {[$clock_pin getNet] ne "NULL"} {
      set gate [clock_driver [$clock_pin getNet]]
    }
    if {$gate eq ""} {
      lappend unclocked "[plain_name $inst] driven by no cell"
    } elseif {![string match ICG* [[$gate getMaster] getName]] || ![string match clockgate* [plain_name $gate]]} {
      lappend unclocked "[plain_name $inst] from [plain_name $gate]"
    }
  }
  rule spare_flop_clocks [expr {$spare_flops > 0 && [llength $unclocked] == 0}] \
    "$spare_flops spare flops, [llength $unclocked] not behind a clockgate cell [lrange $unclocked 0 3]"

  # Enough cells for a few metal changes without crowding the rows
  set spare_area 0.0
  foreach spare $spares {
    set spare_area [expr {$spare_area + [master_area [[lindex $spare 2] getMaster]]}]
  }
  set spare_share [expr {100.0 * $spare_area / $cell_area}]
  rule spare_area [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
    [format "%.1f um2, %.2f%% of the synthesized cells (%.1f um2), 1 to 2" $spare_area $spare_share $cell_area]

  # The list that the floorplan writes and the hand-off carries, one line per cell, must name the
  # cells where they stand, since a metal change is planned from it.
  set list_file [file join $::env(FLOORPLAN_DIR) spare_cells.txt]
  if {![file readable $list_file]} {
    puts "SKIP spare_list: no $list_file to compare"
    return
  }
  set listed 0
  set listed_groups [dict create]
  set list_faults {}
  set file [open $list_file]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line group cell master_name x y orientation
    incr listed
    dict set listed_groups $group 1
    set inst [$block findInst spare_${group}_$cell]
    if {$inst eq "NULL"} {
      lappend list_faults "no spare_${group}_$cell"
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    if {[[$inst getMaster] getName] ne $master_name || [$inst getOrient] ne $orientation || \
        abs([microns $placed_x] - $x) > 0.0005 || abs([microns $placed_y] - $y) > 0.0005} {
      lappend list_faults [format "spare_%s_%s %s %s at %.3f %.3f" $group $cell [[$inst getMaster] getName] \
        [$inst getOrient] [microns $placed_x] [microns $placed_y]]
    }
  }
  close $file
  rule spare_list [expr {$listed == [llength $spares] && [dict size $listed_groups] == [dict size $groups] && [llength $list_faults] == 0}] \
    "[dict size $listed_groups] groups and $listed cells listed, [dict size $groups] and [llength $spares] placed, [llength $list_faults] elsewhere [lrange $list_faults 0 3]"
}

# The placed DEF, the synthesized netlist, the outline and the flow's scripts; anything unreadable fails.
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
