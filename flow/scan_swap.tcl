set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# FLOPS TO SCAN FLOPS
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold voltage, under the same name and on the
# same D, CLK and QN nets. The master cannot be swapped in place, since the pin counts differ.
# The reset synchronizers' DFFASRHQNx1 have no scan twin and stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^DFFHQN} $master_name SDFH scan_name]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}
puts "SCAN swapped $swapped flops, kept [llength $kept] sequential cells out of the chains"
foreach line $kept {
  puts "SCAN   kept $line"
}

# CLOCK GATES
# Every clock gate, inferred leaf gates included, opens on scan_en during shift.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}
puts "SCAN $gates clock gates take scan_en"
