source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc matching_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# CORE SIZE
# Flops count at the area of the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Only registers and clock gates keep their module's name in the flat netlist, so a region holds
# those. The placer keeps every other cell out of a region, so the logic around the registers
# stands outside, and a region is sized for its members alone.

# OUTLINE
# Die, core, macro places, regions, pins, straps and spare-cell sites stand as numbers in the
# outline file, one file for each outline. The specification derives them.
source $::env(OUTLINE_FILE)
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f um square, utilization %.2f%%" \
  $cell_area $macro_area $core_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

set core [$block getCoreArea]

# MACROS
proc find_macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no $master_name instance matches $pattern"
}

foreach {master_name pattern orientation x y} $macro_places {
  set inst [find_macro $master_name $pattern]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  lassign [$inst getLocation] placed_x placed_y
  if {abs([microns $placed_x] - $x) > 0.0005 || abs([microns $placed_y] - $y) > 0.0005} {
    error [format "%s stands at %.3f %.3f, not at the outline's %.3f %.3f" $pattern \
      [microns $placed_x] [microns $placed_y] $x $y]
  }
}

# Every macro inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "macro [$inst getName] has no place in the outline"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Halos on every macro, kept free of rows by the tap step below
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ROWS AND TAPS
# Rows in the narrow gaps between macros, under the 14.04 um that a tap needs, are removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# REGIONS
# The placer keeps other cells out of a region. An instance joins the first region that claims it.
proc make_region {name members boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
    set box_area [expr {$box_area + ($bx1 - $bx0) * ($by1 - $by0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "REGION %-14s %5d cells of %7.1f um2 in %7.1f um2 (%.0f%%)" \
    $name [llength $members] [cell_area $members] $box_area [expr {100.0 * [cell_area $members] / $box_area}]]
}

proc unclaimed {instances} {
  set found {}
  foreach inst $instances {
    if {[$inst getGroup] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Cells on the macros' signal nets: their read and write registers, multiplexers and buffers.
# Wide nets such as the clock are left out.
proc interface_cells {macros} {
  set found [dict create]
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          dict set found [$other getInst] 1
        }
      }
    }
  }
  return [unclaimed [dict keys $found]]
}

# A region's members are the interface cells of the macros that match its patterns, or the
# cells whose names match them.
foreach {name kind patterns boxes} $region_plan {
  if {$kind eq "interface"} {
    set interface_macros {}
    foreach pattern $patterns {
      foreach inst $macros {
        if {[string match $pattern [plain_name $inst]]} {
          lappend interface_macros $inst
        }
      }
    }
    set members [interface_cells $interface_macros]
  } else {
    set members [unclaimed [matching_instances $patterns]]
  }
  if {[llength $members] == 0} {
    error "region $name claims no cell"
  }
  make_region $name $members $boxes
}

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# PINS
proc ports {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# An outline that keeps another layout's pin order places each interface's pins as one group in
# that order, from the southwest corner along the edge.
foreach {prefixes edge low high} $pin_plan {
  if {[info exists pin_order]} {
    set names [dict get $pin_order $prefixes]
    if {[lsort $names] ne [lsort [ports $prefixes]]} {
      error "the pin order of $prefixes does not name exactly the design's pins"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high -group -order
  } else {
    set_io_pin_constraint -pin_names [ports $prefixes] -region $edge:$low-$high
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.192

write_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb
write_def $::env(FLOORPLAN_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL*} $::env(FLOORPLAN_DIR)/$::env(TOP).v
