source [file join [file dirname [info script]] measure.tcl]
set key clock_gated_flops
set limit 90.0
start_report $key

set path [input_file $key CHECK_INPUT]
read_design $key $path
report_line $key "input $path"

# CLOCK SOURCE OF A NET
# A clock net is followed back through buffers and inverters, the clock tree's included, to a
# clock gate's output, a port or some other driver. Results are kept per net.
set sources [dict create]
proc clock_source {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set source "undriven net [$net getName]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set source gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      if {[llength $inputs] != 1} {
        set source "$master_name with [llength $inputs] inputs"
      } else {
        set source [clock_source [lindex $inputs 0]]
      }
    } else {
      set source "driver $master_name"
    }
  }
  dict set ::sources $net $source
  return $source
}

# FLOPS
set flops 0
set gated 0
set ungated {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    give_up $key "flop [plain_name $inst] ($master_name) has no clock net"
  }
  incr flops
  set source [clock_source [$clock_pin getNet]]
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated "[plain_name $inst] $master_name: $source"
  }
}
if {$flops == 0} {
  give_up $key "no flops in $path"
}

report_line $key "flops $flops, behind a clock gate $gated, ungated [llength $ungated]"
report_line $key "UNGATED FLOPS"
foreach line $ungated {
  report_line $key "  $line"
}
set share [expr {100.0 * $gated / $flops}]
verdict $key [format "%.2f%% of %d flops behind a clock gate" $share $flops] "at least $limit%" [expr {$share >= $limit}]
finish_check
