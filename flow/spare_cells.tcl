# SPARE CELL GROUPS
# One group stands at each site of the outline's spare grid that falls on free rows. A group is
# one row of cells, side by side, FIRM from the floorplan on, so that neither the placer nor the
# clock tree moves it. Every input of a group is tied low by the group's TIELO cell, and every
# output is left open. The positions are written out for later metal-only changes.
if {$spare_pitch <= 0} {
  puts "SPARE no groups in this outline"
  return
}

# One group: inverters and buffers, NAND2, NOR2, AOI and OAI, an AO22 that with an inverter of
# the group makes a two-input multiplexer (the kit has no MUX2 cell), two flops and both ties
set spare_group {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R
  buf1 BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  flop0 DFFHQNx1_ASAP7_75t_R
  flop1 DFFHQNx1_ASAP7_75t_R
  tie_low TIELOx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
}

set spare_groups 0
set spare_cells 0
set spare_area 0.0
set spare_file [open $::env(FLOORPLAN_DIR)/spare_cells.txt w]
puts $spare_file "# group cell master x_um y_um orientation"

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell master $name"
  }
  return $master
}

# Row segments and the cells already in them (taps and endcaps), by row origin
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_is_free {y x0 x1} {
  if {![dict exists $::occupied $y]} {
    return 1
  }
  foreach span [dict get $::occupied $y] {
    lassign $span used_x0 used_x1
    if {$x0 < $used_x1 && $used_x0 < $x1} {
      return 0
    }
  }
  return 1
}

# The group's width, with one site between cells so that no two abut
set group_masters {}
set group_width 0
foreach {cell_name master_name} $spare_group {
  set master [spare_master $master_name]
  lappend group_masters $cell_name $master
  set group_width [expr {$group_width + [$master getWidth]}]
}

# Finds the free span of the group's width nearest the site, right of it first, in the row that
# holds it or in the next rows above. The group never crosses a tap or leaves its row segment.
proc group_place {site_x site_y width} {
  foreach segment [lsort -integer -index 1 $::row_segments] {
    lassign $segment x0 y0 x1 y1 orientation site_width
    if {$y1 <= $site_y || $x1 <= $site_x || $x0 > $site_x + $width} {
      continue
    }
    if {$y0 > $site_y + 8 * ($y1 - $y0)} {
      break
    }
    set low [expr {$x0 + $site_width}]
    set high [expr {$x1 - $site_width - $width}]
    set start [expr {$low + max(0, ($site_x - $low) / $site_width) * $site_width}]
    set start [expr {min($start, $low + max(0, ($high - $low) / $site_width) * $site_width)}]
    for {set x $start} {$x <= $high} {incr x $site_width} {
      if {[span_is_free $y0 [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
        return [list $x $y0 $orientation $site_width]
      }
    }
    for {set x [expr {$start - $site_width}]} {$x >= $low} {incr x -$site_width} {
      if {[span_is_free $y0 [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
        return [list $x $y0 $orientation $site_width]
      }
    }
  }
  return {}
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Sites on the outline's spare pitch, from half a pitch inside the core, where no macro or halo is
set spare_sites {}
set core_box [$block getCoreArea]
for {set site_y [expr {[microns [$core_box yMin]] + $spare_pitch / 2}]} {$site_y < [microns [$core_box yMax]]} {set site_y [expr {$site_y + $spare_pitch}]} {
  for {set site_x [expr {[microns [$core_box xMin]] + $spare_pitch / 2}]} {$site_x < [microns [$core_box xMax]]} {set site_x [expr {$site_x + $spare_pitch}]} {
    set free 1
    foreach inst $macros {
      set box [$inst getBBox]
      if {$site_x >= [microns [$box xMin]] - $halo && $site_x <= [microns [$box xMax]] + $halo && \
          $site_y >= [microns [$box yMin]] - $halo && $site_y <= [microns [$box yMax]] + $halo} {
        set free 0
      }
    }
    if {$free} {
      lappend spare_sites $site_x $site_y
    }
  }
}

foreach {site_x site_y} $spare_sites {
  set place [group_place [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}] \
    [expr {$group_width + [llength $group_masters] / 2 * $site_width}]]
  # A site in a gap between macros, where rows are removed, has no group.
  if {$place eq {}} {
    puts [format "SPARE no free row near %.2f %.2f" $site_x $site_y]
    continue
  }
  lassign $place x y orientation site_width
  set group_name spare_$spare_groups
  set tie_net [odb::dbNet_create $block ${group_name}_tie]
  set group_x0 $x
  set cells {}
  foreach {cell_name master} $group_masters {
    set inst [odb::dbInst_create $block $master ${group_name}_$cell_name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    puts $spare_file [format "%d %s %s %.3f %.3f %s" $spare_groups $cell_name [$master getName] \
      [microns $x] [microns $y] $orientation]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set x [expr {$x + [$master getWidth] + $site_width}]
    incr spare_cells
  }
  dict lappend occupied $y [list [expr {$group_x0 - $site_width}] $x]

  # Inputs to the group's TIELO output, outputs open. The flops' clock pins join a leaf gate's
  # clock after placement. Repair would give each tied input a tie cell of its own, so the
  # cells and the tie net are marked untouchable.
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match TIELO* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr spare_groups
}
close $spare_file
puts [format "SPARE %d groups, %d cells, %.1f um2 (%.2f%% of the synthesized cells)" \
  $spare_groups $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]
