foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT GROUPS
# Only registers keep their module's path in the flat netlist, so the groups are found by name
# and the logic between the registers is left uncoloured. Macros take their unit's colour, and
# the top-level weight registers value_e2 and weight_e3 go with the lanes that they feed.
# Each group has a highlight group of the viewer and, for the legend, that highlight's colour as
# it shows once the unit-image rule has doubled the picture's levels. The one dark highlight
# goes to the ports along the south edge, where no neighbour is green.
set groups {
  lanes      0 #00ff00 "lanes and their weight registers"        {g_lane* value_e2* weight_e3*}
  sequencer  1 #ffff00 "sequencer and mask picker"               {u_sequencer.* u_mask_picker.*}
  recurrent  3 #ff00ff "recurrent unit"                          {u_recurrent_unit.*}
  ring       2 #00ffff "ring controller, banks, window buffer"   {u_ring_controller.* u_window_buffer.*}
  decoder    7 #0000ff "weight decoder, store and buffers"       {u_weight_decoder.* u_weight_store.*}
  registers  4 #ff0000 "register port and register file"         {u_register_port.* u_register_file.*}
  control    5 #00a000 "clock control, feature and result ports" {u_clock_control.* u_feature_input.* u_result_output.*}
}

# PLACES
# Beside the groups, the arrows join the two lane regions, the window buffer, the value and mask
# buffers, the ring banks and three sets of pins.
set places {
  lanes_low  {g_lane?[0-3]?.*}
  lanes_high {g_lane?[4-7]?.*}
  window     {u_window_buffer.*}
}
set macro_places {value_buffers {*u_value?.*} mask_buffers {*u_mask?.*} ring_banks {*g_bank*}}
set pin_places {weight_pins wt_ feature_pins feat_ result_pins res_}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sums of the centres in microns, for the centroids below
proc add_centre {key box} {
  incr ::count($key)
  set ::sum_x($key) [expr {$::sum_x($key) + ([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}]
  set ::sum_y($key) [expr {$::sum_y($key) + ([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

set group_keys {}
foreach {key highlight colour label patterns} $groups {
  lappend group_keys $key
  set members($key) {}
  set macro_count($key) 0
}
set keys [concat $group_keys [dict keys $places] [dict keys $macro_places] [dict keys $pin_places]]
foreach key $keys {
  set count($key) 0
  set sum_x($key) 0.0
  set sum_y($key) 0.0
}

# MEMBERS
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set is_macro [[$inst getMaster] isBlock]
  foreach {key highlight colour label patterns} $groups {
    if {[matches $name $patterns]} {
      lappend members($key) [$inst getName]
      if {!$is_macro} {
        add_centre $key [$inst getBBox]
      } else {
        incr macro_count($key)
      }
      break
    }
  }
  foreach {key patterns} $macro_places {
    if {$is_macro && [matches $name $patterns]} {
      add_centre $key [$inst getBBox]
    }
  }
  foreach {key patterns} $places {
    if {!$is_macro && [matches $name $patterns]} {
      add_centre $key [$inst getBBox]
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach {key prefix} $pin_places {
    if {[string match $prefix* [$bterm getName]]} {
      add_centre $key [$bterm getBBox]
    }
  }
}

# PICTURE FRAME
# The saved area adds a margin round the die, where the stream arrows start, and a band below
# it for the legend, so the drawing shares the picture's pixels.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set width $::env(IMAGE_WIDTH)
set margin 8.0
set area_x0 [expr {$die_x0 - $margin}]
set area_y1 [expr {$die_y1 + $margin}]
set scale [expr {$width / ($die_x1 - $die_x0 + 2 * $margin)}]

set row_height 22
set legend_rows [expr {([llength $group_keys] + 1) / 2 + 1}] ;# two columns, then the note
set legend_top [expr {round(($area_y1 - $die_y0 + $margin) * $scale) + 8}]
set height [expr {$legend_top + $legend_rows * $row_height + 6}]
set area_y0 [expr {$area_y1 - $height / $scale}]
set area_x1 [expr {$area_x0 + $width / $scale}]

proc pixel_x {x} {
  return [expr {round(($x - $::area_x0) * $::scale)}]
}

proc pixel_y {y} {
  return [expr {round(($::area_y1 - $y) * $::scale)}]
}

# POSITIONS
# A group or place that is not found fails the picture, which would otherwise show a unit
# that is not there.
set position [dict create]
set missing {}
foreach key $keys {
  set n $count($key)
  if {$key in $group_keys && $macro_count($key) > 0} {
    set found "$n cells, $macro_count($key) macros"
  } elseif {[dict exists $macro_places $key]} {
    set found "$n macros"
  } elseif {[dict exists $pin_places $key]} {
    set found "$n pins"
  } else {
    set found "$n cells"
  }
  if {$n == 0} {
    puts [format "IMAGE %-14s %s" $key $found]
    lappend missing $key
    continue
  }
  set x [expr {$sum_x($key) / $n}]
  set y [expr {$sum_y($key) / $n}]
  dict set position $key [list [pixel_x $x] [pixel_y $y]]
  puts [format "IMAGE %-14s %-20s centre %6.1f %6.1f um, pixel %3d %3d" $key $found $x $y {*}[dict get $position $key]]
}
if {[llength $missing] > 0} {
  error "nothing of [join $missing {, }] found in $::env(IMAGE_DEF)"
}

# The stream arrows start and end in the margin beside their pins.
lassign [dict get $position weight_pins] x y
dict set position weight_pins [list [pixel_x [expr {$die_x0 - 0.8 * $margin}]] $y]
foreach key {feature_pins result_pins} {
  lassign [dict get $position $key] x y
  dict set position $key [list $x [pixel_y [expr {$die_y0 - 0.8 * $margin}]]]
}

# DRAWING
# Commands for the image tool: the data flows as white arrows with a black edge, so that they
# stand out from every colour, and the legend in the band below the die.
set drawing {}
set font "font 'DejaVu-Sans' font-size 14"

proc outlined_text {x y anchor text} {
  lappend ::drawing "push graphic-context $::font text-anchor $anchor stroke black stroke-width 4 fill black text $x,$y '$text' pop graphic-context"
  lappend ::drawing "push graphic-context $::font text-anchor $anchor stroke none fill white text $x,$y '$text' pop graphic-context"
}

# A label sits at a fraction of the way along its arrow: beside the line when centred, or
# after or before that point.
proc arrow {from to {label ""} {along 0.5} {anchor middle}} {
  lassign [dict get $::position $from] x0 y0
  lassign [dict get $::position $to] x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set ux [expr {($x1 - $x0) / $length}]
  set uy [expr {($y1 - $y0) / $length}]

  # Both ends stop short of the centres and keep to the right, so arrows that meet at a unit,
  # or run both ways between two, stay apart.
  set gap 6
  set side 4
  set sx [expr {$x0 + $gap * $ux - $side * $uy}]
  set sy [expr {$y0 + $gap * $uy + $side * $ux}]
  set tx [expr {$x1 - $gap * $ux - $side * $uy}]
  set ty [expr {$y1 - $gap * $uy + $side * $ux}]
  set head 13
  set half 6
  set bx [expr {$tx - $head * $ux}]
  set by [expr {$ty - $head * $uy}]
  set head_points [format "%.1f,%.1f %.1f,%.1f %.1f,%.1f" $tx $ty \
    [expr {$bx - $half * $uy}] [expr {$by + $half * $ux}] [expr {$bx + $half * $uy}] [expr {$by - $half * $ux}]]
  set line [format "line %.1f,%.1f %.1f,%.1f" $sx $sy $bx $by]
  lappend ::drawing "push graphic-context stroke black stroke-width 6 fill black $line polygon $head_points pop graphic-context"
  lappend ::drawing "push graphic-context stroke white stroke-width 2.5 $line stroke none fill white polygon $head_points pop graphic-context"

  if {$label eq ""} {
    return
  }
  set lx [expr {$sx + $along * ($tx - $sx)}]
  set ly [expr {$sy + $along * ($ty - $sy)}]
  switch $anchor {
    middle {
      set lx [expr {$lx - 12 * $uy}]
      set ly [expr {$ly + 12 * $ux}]
    }
    start {
      set lx [expr {$lx + 8}]
    }
    end {
      set lx [expr {$lx - 8}]
    }
  }
  outlined_text [expr {round($lx)}] [expr {round($ly + 5)}] $anchor $label
}

# DATA FLOWS
arrow weight_pins decoder "weights" 0.0 start
arrow decoder value_buffers
arrow decoder mask_buffers
arrow mask_buffers sequencer "masks"
arrow value_buffers lanes_low "values"
arrow value_buffers lanes_high
arrow feature_pins ring_banks "features" 0.0 end
arrow ring_banks window
arrow window lanes_low
arrow window lanes_high
arrow lanes_low result_pins "results" 1.0 start
arrow lanes_high result_pins
arrow recurrent window "hidden state" 0.0 start

# LEGEND
set column_width [expr {$width / 2}]
set index 0
foreach {key highlight colour label patterns} $groups {
  set x [expr {12 + ($index % 2) * $column_width}]
  set y [expr {$legend_top + ($index / 2) * $row_height}]
  lappend drawing "push graphic-context stroke none fill '$colour' rectangle $x,[expr {$y + 4}] [expr {$x + 14}],[expr {$y + 18}] pop graphic-context"
  lappend drawing "push graphic-context $font fill white text [expr {$x + 22}],[expr {$y + 16}] '$label' pop graphic-context"
  incr index
}
set note_y [expr {$legend_top + (($index + 1) / 2) * $row_height + 16}]
lappend drawing "push graphic-context $font fill '#b0b0b0' text 12,$note_y 'Registers and macros by unit. The logic between registers is not shown.' pop graphic-context"

set channel [open $::env(IMAGE_DRAWING) w]
puts $channel "viewbox 0 0 $width $height"
puts $channel [join $drawing \n]
close $channel

# PICTURE
# Highlights need the layout viewer, which runs offscreen for this script and then closes. The
# layers are hidden, so the macros show their unit's highlight rather than the kit's fill.
file delete $::env(IMAGE_PNG)
gui::show {
  foreach {key highlight colour label patterns} $groups {
    foreach name $members($key) {
      gui::highlight_inst $name $highlight
    }
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -area [list $area_x0 $area_y0 $area_x1 $area_y1] -width $width $::env(IMAGE_PNG)
  gui::hide
} false
if {![file exists $::env(IMAGE_PNG)]} {
  error "no picture written to $::env(IMAGE_PNG)"
}
