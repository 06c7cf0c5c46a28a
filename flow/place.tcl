source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PDN_DIR)/$::env(TOP).odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Where many macro pins meet, the outline can cap the share of the rows that cells take, so
# that the pins keep their routing tracks. The legalizer treats such a partial blockage as a full
# one, so it stands for global placement only.
source $::env(OUTLINE_FILE)
set blockages_before [$block getBlockages]
if {[info exists partial_blockages]} {
  foreach {bx0 by0 bx1 by1 density} $partial_blockages {
    create_blockage -region [list $bx0 $by0 $bx1 $by1] -max_density $density
    puts [format "BLOCKAGE %.2f %.2f %.2f %.2f um at most %d%% cells in global placement" $bx0 $by0 $bx1 $by1 $density]
  }
}
# A target under the cells' own density, which the placer raises where it must, left 30 to 60 ps
# more slack than 0.6 or 0.7 in most tries, but the result varies by tens of picoseconds with it.
global_placement -timing_driven -density 0.45
foreach blockage [$block getBlockages] {
  if {[lsearch -exact $blockages_before $blockage] < 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# Every endpoint must be timed once the chains are stitched.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {$unconstrained ne ""} {
  error "unconstrained endpoints after scan stitching: $unconstrained"
}

# REPAIR AND LEGALIZE
# Repair buffers and rebuilt gates join no group, so the legalizer pushes those that repair put
# inside a region out of it. Once a lane's path lost 450 ps that way. Each cell without a group
# that stands inside a region joins that region before legalizing.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "REGION $joined cells without a group joined the region that they stand in"
}

# Setup is repaired here as well, so that the placed slack reflects the design and not the
# placer's run-to-run spread of several tens of picoseconds.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
join_regions
detailed_placement

# Legalization moves some cells up to about 100 um from where repair put them, which cost the
# placed design about 70 ps, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
join_regions
detailed_placement
check_placement -verbose

# SPARE FLOP CLOCKS
# A spare flop with a tied clock is an unclocked register, which timing sign-off refuses. Each
# takes the gated clock of the nearest leaf gate instead and becomes a sink of that gate's tree,
# clocked only while the gate's unit runs, with its D still tied low.
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && [string match clockgate* [$inst getName]]} {
    lappend leaf_gates $inst
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach gate $leaf_gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  $inst setDoNotTouch 0
  [$inst findITerm CLK] connect [[$nearest findITerm GCLK] getNet]
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "SPARE $spare_flops spare flops clocked by their nearest leaf gate"

# SUPPLIES
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format summary
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(PLACE_DIR)/timing.rpt
report_design_area
report_cell_usage

# Worst setup paths by class: start and end registers with their bit indices dropped
set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 100] {
  set class {}
  foreach pin [list [$path startpoint] [$path endpoint]] {
    set name [regsub {/[A-Z]+$} [get_full_name $pin] {}]
    lappend class [regsub -all {\[[0-9]+\]} $name {[*]}]
  }
  set class [join $class " to "]
  set slack [$path slack]
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] worst count
    dict set classes $class [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set classes $class [list $slack 1]
  }
}
set ranked {}
dict for {class entry} $classes {
  lappend ranked [list {*}$entry $class]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
  lassign $entry slack count class
  puts [format "CLASS %7.1f ps %5d endpoints  %s" [expr {$slack * 1e12}] $count $class]
}

# Placed density of each region's boxes, counting every cell that lies in them
foreach region [$block getRegions] {
  set box_area 0.0
  set cell_area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + [$box getDX] * double([$box getDY])}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      }
    }
  }
  puts [format "DENSITY %-14s %.0f%%" [$region getName] [expr {100 * $cell_area / $box_area}]]
}

write_db $::env(PLACE_DIR)/$::env(TOP).odb
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
