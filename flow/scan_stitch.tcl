set block [ord::get_db_block]
set chain_count 8

# West half upwards, east half downwards, so that a chain starts and ends near the south edge
proc chain_order {flops} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [lrange $by_x $half end]]
  return [concat $up $down]
}

# SCAN FLOPS BY CLOCK
# The cfg_clk flops lead one chain, so that a single lockup latch covers the change of clock.
set cfg_flops {}
set clk_flops {}
set cfg_names [dict create]
foreach cell [all_registers -clock cfg_clk -edge_triggered] {
  dict set cfg_names [string map {\\ ""} [get_full_name $cell]] 1
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[dict exists $cfg_names [string map {\\ ""} [$inst getName]]]} {
    lappend cfg_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
set flop_count [expr {[llength $cfg_flops] + [llength $clk_flops]}]
if {[llength $cfg_flops] == 0 || [llength $clk_flops] < $chain_count} {
  error "scan stitch found [llength $cfg_flops] cfg_clk and [llength $clk_flops] clk scan flops"
}

# CHAINS
# Equal lengths within one flop. The clk flops are dealt out west to east, so that chain 0,
# which starts with the cfg_clk flops beside the register port, lies furthest west.
set clk_by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $cfg_flops]}]
  }
  set members [chain_order [lrange $clk_by_x $start [expr {$start + $length - 1}]]]
  set start [expr {$start + $length}]

  # A chain must not end on the first stage of a synchronizer, which would then feed scan_out.
  set last [lindex $members end]
  if {[string match *stage1* [$last getName]]} {
    set members [concat [lrange $members 0 end-2] [list $last [lindex $members end-1]]]
  }
  lappend chains $members
}

# LOCKUP LATCH
# The latch is open while cfg_clk is low, so the last cfg_clk flop's bit waits half a cycle
# for the first clk flop, whatever the skew between the two trees.
set cfg_chain [chain_order $cfg_flops]
set cfg_last [lindex $cfg_chain end]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
$lockup setLocation {*}[$cfg_last getLocation]
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$cfg_last findITerm CLK] getNet]
[$lockup findITerm D] connect [[$cfg_last findITerm QN] getNet]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net

# STITCH
# The RTL ties scan_out low; those ties and their buffers go, and each chain's last QN drives
# its scan_out.
proc remove_driver_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          remove_driver_tree $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$chain == 0} {
    foreach flop $cfg_chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set previous $lockup_net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set other_loads [llength [$tie_net getBTerms]]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr other_loads
    }
  }
  if {$other_loads == 0} {
    remove_driver_tree $tie_net
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous

  if {$chain == 0} {
    set members [concat $cfg_chain $members]
  }
  puts "SCAN chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
