# NETLIST STATE
# The pins of every signal net and the place and cell of every instance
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
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# ROUTING
# Only nets whose pins changed or whose cells moved lose their wires and are routed again.
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [netlist_state]
  set touched [dict create]
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [dict get $after inst] {
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return [dict keys $touched]
}

proc route_touched {before label} {
  set touched [touched_nets $before]
  foreach name $touched {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "CHANGE $label: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::out/drc_$label.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
