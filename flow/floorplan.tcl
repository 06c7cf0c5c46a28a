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
set register_area 0.0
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
  if {[$master isSequential] && ![$master isBlock]} {
    set register_area [expr {$register_area + $area}]
  }
}

# Only registers and clock gates keep their module's name in the flat netlist, so a region holds
# those, and its size allows for the logic around them at the design's ratio of logic to registers.
set logic_ratio [expr {$cell_area / $register_area}]
set region_density 0.6

proc group_area {instances} {
  return [expr {[cell_area $instances] * $::logic_ratio / $::region_density}]
}

# The outline is frozen: a 189.00 um square die and a 184.68 um square core, 2.16 um all round.
# The specification's floorplan table gives its derivation (54% starting utilization, rounded to
# a row pair of 0.54 um, from the netlist of the frozen RTL). The outline does not follow later
# netlists; the utilization check reads each netlist against it.
set core_side 184.68
set margin 2.16
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f um square, utilization %.2f%%" \
  $cell_area $macro_area $core_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set xc [expr {($x0 + $x1) / 2}]
set yc [expr {($y0 + $y1) / 2}]

# MACROS
proc find_macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no $master_name instance matches $pattern"
}

set weight_width [microns [[[find_macro fakeram_256x128 *u_mask0*] getMaster] getWidth]]
set weight_height [microns [[[find_macro fakeram_256x128 *u_mask0*] getMaster] getHeight]]
# The ring banks in the order of their names, bank 0 first
set named_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *bank* [plain_name $inst]]} {
    lappend named_banks [list [plain_name $inst] $inst]
  }
}
set banks {}
foreach entry [lsort -dictionary -index 0 $named_banks] {
  lappend banks [lindex $entry 1]
}
if {[llength $banks] != 4} {
  error "found [llength $banks] ring banks, not 4"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set halo 1.08

# Rows under 14 um beside a macro get no tap, so no gap between macros is narrower.
set row_least 14.04
set channel [expr {$row_least + 2 * $halo}]

# The decoder sits between the west pins and the weight buffers.
set decoder_width [expr {max($row_least + $halo, [group_area [matching_instances {u_weight_decoder.*}]] / $weight_height)}]

# Weight buffers along the north edge. The left macro of each pair is mirrored, so both pin
# edges face the pair's channel, and the pairs meet back to back. The value pair stands next to
# the decoder, because its write data comes later than the mask data.
# place_macro rounds a macro up to the M4 pitch, so the row is rounded down to stay in the core.
set macro_pitch 0.048
set weight_y [expr {$macro_pitch * floor(($y1 - $weight_height) / $macro_pitch)}]
set value_x [expr {$x0 + $decoder_width}]
set mask_x [expr {$value_x + 2 * $weight_width + $channel}]
set weight_east [expr {$mask_x + 2 * $weight_width + $channel}]
place_macro -macro_name [[find_macro fakeram_256x128 *u_mask0*] getName] -orientation MY \
  -location [list $mask_x $weight_y]
place_macro -macro_name [[find_macro fakeram_256x128 *u_mask1*] getName] -orientation R0 \
  -location [list [expr {$mask_x + $weight_width + $channel}] $weight_y]
place_macro -macro_name [[find_macro fakeram_256x128 *u_value0*] getName] -orientation MY \
  -location [list $value_x $weight_y]
place_macro -macro_name [[find_macro fakeram_256x128 *u_value1*] getName] -orientation R0 \
  -location [list [expr {$value_x + $weight_width + $channel}] $weight_y]

# Ring banks as a 2 x 2 block against the east edge, its middle 5% of the side north of the core's.
# The inner column is mirrored, so every pin edge faces the channel between the columns.
set bank_outer_x [expr {$x1 - $bank_width}]
set bank_inner_x [expr {$bank_outer_x - $channel - $bank_width}]
set ring_y [expr {$macro_pitch * floor(($yc - $bank_height + 0.05 * $core_side) / $macro_pitch)}]

# The lowest pin of a bank lies close to its bottom edge. With the banks abutting, the router's
# wire to that pin broke M4 spacing against the bank below, so the upper banks stand ten M4
# pitches higher.
set bank_gap [expr {10 * $macro_pitch}]
set upper_y [expr {$ring_y + $bank_height + $bank_gap}]
set ring_top [expr {$upper_y + $bank_height}]
if {$bank_inner_x - $weight_east < $channel && $ring_top + $halo > $weight_y - $halo} {
  error [format "ring block at x %.2f comes closer than %.2f um to the weight buffers, which end at x %.2f" \
    $bank_inner_x $channel $weight_east]
}
place_macro -macro_name [[lindex $banks 0] getName] -orientation MY \
  -location [list $bank_inner_x $upper_y]
place_macro -macro_name [[lindex $banks 1] getName] -orientation R0 \
  -location [list $bank_outer_x $upper_y]
place_macro -macro_name [[lindex $banks 2] getName] -orientation MY \
  -location [list $bank_inner_x $ring_y]
place_macro -macro_name [[lindex $banks 3] getName] -orientation R0 \
  -location [list $bank_outer_x $ring_y]

# Every macro inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# CHANNELS AND REGIONS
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
  puts [format "REGION %-14s %5d cells of %7.1f um2, with their logic %7.1f um2 at %.0f%%, in %7.1f um2" \
    $name [llength $members] [cell_area $members] [group_area $members] [expr {100 * $::region_density}] $box_area]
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

# The pair channels hold the weight buffers' interface and, later, the hold buffers on their pins.
set mask_channel [list [expr {$mask_x + $weight_width + $halo}] [expr {$weight_y - 4 * $halo}] \
  [expr {$mask_x + $weight_width + $channel - $halo}] $y1]
set value_channel [list [expr {$value_x + $weight_width + $halo}] [expr {$weight_y - 4 * $halo}] \
  [expr {$value_x + $weight_width + $channel - $halo}] $y1]
make_region mask_channel [interface_cells [list [find_macro fakeram_256x128 *mask0*] \
  [find_macro fakeram_256x128 *mask1*]]] [list $mask_channel]
make_region value_channel [interface_cells [list [find_macro fakeram_256x128 *value0*] \
  [find_macro fakeram_256x128 *value1*]]] [list $value_channel]

# The ring channel holds the banks' interface, the window register among it.
set ring_channel [list [expr {$bank_inner_x + $bank_width + $halo}] [expr {$ring_y - 4 * $halo}] \
  [expr {$bank_outer_x - $halo}] [expr {$ring_top + 4 * $halo}]]
make_region ring_channel [interface_cells $banks] [list $ring_channel]

# The rest of the window buffer, its pair copies among it, beside the ring block
set window_cells [unclaimed [matching_instances {u_window_buffer.*}]]
set window_width [expr {[group_area $window_cells] / (2 * $bank_height)}]
set window_east [expr {$bank_inner_x - $halo}]
make_region window_buffer $window_cells \
  [list [list [expr {$window_east - $window_width}] $ring_y $window_east $ring_top]]

# The decoder fills the strip between the west pins and the mask pair.
make_region decoder [unclaimed [matching_instances {u_weight_decoder.*}]] \
  [list [list $x0 [expr {$weight_y - 4 * $halo}] [expr {$value_x - $halo}] $y1]]

# Lanes between the macro groups: 4 to 7 above the ring block, by the value pair, and if they
# need more room beside the window buffer; 0 to 3 west of them under the weight buffers
set high_lanes [unclaimed [matching_instances {*lane*?[4-7]?.u_lane.*}]]
set low_lanes [unclaimed [matching_instances {*lane*?[0-3]?.u_lane.*}]]
set field_east [expr {$window_east - $window_width}]
set field_north [expr {$weight_y - $halo}]
set field_height [expr {$field_north - $ring_y}]
set northeast_x [expr {$weight_east + $halo}]
set northeast_y [expr {$ring_top + $halo}]
set northeast_width [expr {min($x1 - $northeast_x, [group_area $high_lanes] / ($y1 - $northeast_y))}]
set northeast_area [expr {$northeast_width * ($y1 - $northeast_y)}]
set high_width [expr {max(0.0, [group_area $high_lanes] - $northeast_area) / $field_height}]
set low_width [expr {[group_area $low_lanes] / $field_height}]
set high_boxes [list [list $northeast_x $northeast_y [expr {$northeast_x + $northeast_width}] $y1]]
if {$high_width > 0} {
  lappend high_boxes [list [expr {$field_east - $high_width}] $ring_y $field_east $field_north]
}
make_region lanes_high $high_lanes $high_boxes
make_region lanes_low $low_lanes [list [list [expr {$field_east - $high_width - $low_width}] \
  $ring_y [expr {$field_east - $high_width}] $field_north]]

# Sequencer, clock gates, wake logic, synchronizers and register port by the clock pin
set control_cells [unclaimed [matching_instances {u_sequencer.* u_clock_control.* u_register_port.*}]]
set control_side [expr {sqrt([group_area $control_cells])}]
make_region control $control_cells [list [list $x0 $y0 [expr {$x0 + $control_side}] [expr {$y0 + $control_side}]]]

# Stream ports along the south edge, beside their pins
set port_height 10.8
set feature_cells [unclaimed [matching_instances {u_feature_input.*}]]
set result_cells [unclaimed [matching_instances {u_result_output.*}]]
set feature_width [expr {[group_area $feature_cells] / $port_height}]
set result_width [expr {[group_area $result_cells] / $port_height}]
make_region feature_input $feature_cells [list [list [expr {$xc - $feature_width}] $y0 $xc [expr {$y0 + $port_height}]]]
make_region result_output $result_cells [list [list $xc $y0 [expr {$xc + $result_width}] [expr {$y0 + $port_height}]]]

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

set die_mid [expr {$die_side / 2}]
set_io_pin_constraint -pin_names [ports {wt_}] -region left:[expr {$die_mid + 2}]-[expr {$die_side - 4}]
set_io_pin_constraint -pin_names [ports {cfg_}] -region left:4-[expr {$die_mid - 2}]
set_io_pin_constraint -pin_names [ports {clk rst_n}] -region bottom:[expr {$margin}]-[expr {$margin + 2}]
set_io_pin_constraint -pin_names [ports {scan_}] -region bottom:[expr {$margin + 3}]-[expr {$margin + 12}]
set_io_pin_constraint -pin_names [ports {feat_}] -region bottom:[expr {$margin + 14}]-[expr {$die_mid - 1}]
set_io_pin_constraint -pin_names [ports {res_}] -region bottom:[expr {$die_mid + 1}]-[expr {$die_side - 14}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.192

write_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb
write_def $::env(FLOORPLAN_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL*} $::env(FLOORPLAN_DIR)/$::env(TOP).v
