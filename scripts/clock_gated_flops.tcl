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
# Spare flops serve no function until a metal change uses them, so they stay out of the ratio.
# Each is a gated sink of a leaf gate, so leaving them out can only lower the ratio, but one
# whose clock is not behind a gate (a tied clock, say) fails.
set flops 0
set gated 0
set ungated {}
set spare_flops 0
set spare_gated 0
set spare_ungated {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    give_up $key "flop [plain_name $inst] ($master_name) has no clock net"
  }
  set source [clock_source [$clock_pin getNet]]
  if {[string match spare_* [plain_name $inst]]} {
    incr spare_flops
    if {$source eq "gate"} {
      incr spare_gated
    } else {
      lappend spare_ungated "[plain_name $inst] $master_name: $source"
    }
    continue
  }
  incr flops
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
report_line $key "spare flops $spare_flops, behind a clock gate $spare_gated, left out of the ratio"
report_line $key "UNGATED FLOPS"
foreach line [concat $ungated $spare_ungated] {
  report_line $key "  $line"
}
if {$spare_flops > 0} {
  verdict $key "$spare_gated of $spare_flops spare flops behind a clock gate, left out of the ratio" \
    "every spare flop" [expr {$spare_gated == $spare_flops}]
} else {
  puts "SPARE $key: no spare flops"
  report_line $key "SPARE $key: no spare flops"
}
set share [expr {100.0 * $gated / $flops}]
verdict $key [format "%.2f%% of %d flops behind a clock gate" $share $flops] "at least $limit%" [expr {$share >= $limit}]
finish_check
