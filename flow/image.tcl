foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# MACROS AND CLOCK GATES
# The unit gates are found by their wrapper's name, as in the clock tree stage, and every other
# ICG cell is a leaf gate that synthesis inferred.
set macros {}
set unit_gates {}
set leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $name
  } elseif {![string match ICG* [$master getName]]} {
    continue
  } elseif {[string match u_clock_control.*gate*.u_cell [string map {\\ ""} $name]]} {
    lappend unit_gates $name
  } else {
    lappend leaf_gates $name
  }
}
puts "IMAGE [llength $macros] macros, [llength $unit_gates] unit clock gates, [llength $leaf_gates] leaf clock gates"

# CHANGED CELLS
# For a change after release, the cells whose names match IMAGE_CHANGED are drawn too.
set changed {}
if {[info exists ::env(IMAGE_CHANGED)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(IMAGE_CHANGED) {
      if {[string match $pattern $name]} {
        lappend changed [$inst getName]
        break
      }
    }
  }
  puts "IMAGE [llength $changed] changed cells"
}

# PICTURE
# Highlights and display settings need the layout viewer, which runs offscreen for this one
# script and then closes. At this size the viewer leaves out standard cells and rows, so the
# picture shows the die and core outlines, the macros with their halos and the clock gates.
file delete $::env(IMAGE_PNG)
gui::show {
  foreach name $macros {
    gui::highlight_inst $name 7
  }
  foreach name $leaf_gates {
    gui::highlight_inst $name 1
  }
  # Selection draws the few unit gates bolder than the leaf gates, and orange over their red.
  foreach name $unit_gates {
    gui::highlight_inst $name 4
    gui::selection_add_inst $name
  }
  foreach name $changed {
    gui::highlight_inst $name 2
    gui::selection_add_inst $name
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
  gui::hide
} false
if {![file exists $::env(IMAGE_PNG)]} {
  error "no picture written to $::env(IMAGE_PNG)"
}
