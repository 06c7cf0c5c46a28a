source [file join [file dirname [info script]] measure.tcl]
set key reset_assertion
start_report $key

set path [input_file $key CHECK_INPUT]
read_design $key $path
report_line $key "input $path"

# LOADS OF A NET
# Buffers and inverters that the flow adds are followed to the pins behind them.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set loads [concat $loads [net_loads [$pin getNet]]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# SYNCHRONIZER OUTPUTS
# The reset synchronizers assert asynchronously. Their outputs may reach only the data pin of
# the first flop of the plain two-flop synchronizer in the same module, so that every other
# flop sees the reset change on a clock edge.
set outputs 0
set wrong {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain_name $inst]
  if {![string match *u_reset_synchronizer.u_stage2 $name]} {
    continue
  }
  incr outputs
  set owner [string range $name 0 end-[string length u_reset_synchronizer.u_stage2]]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    give_up $key "$name has no output net"
  }
  set loads [net_loads [$pin getNet]]
  report_line $key "$name drives [llength $loads] pins"
  if {[llength $loads] == 0} {
    lappend wrong "$name drives nothing"
  }
  foreach load $loads {
    set load_name [plain_name [$load getInst]]
    set load_pin [[$load getMTerm] getName]
    set master_name [[[$load getInst] getMaster] getName]
    report_line $key "  $load_name/$load_pin ($master_name)"
    if {![string match ${owner}u_reset_assert_synchronizer.stage1* $load_name] || $load_pin ne "D"
        || ![regexp {^(SDF|DFF)} $master_name]} {
      lappend wrong "$name reaches $load_name/$load_pin"
    }
  }
}
if {$outputs != 2} {
  give_up $key "found $outputs reset synchronizers, not 2"
}

foreach line $wrong {
  report_line $key "  UNSYNCHRONIZED $line"
}
verdict $key "[llength $wrong] loads of the $outputs reset synchronizers outside their assertion synchronizers" \
  "0" [expr {[llength $wrong] == 0}]
finish_check
