set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the time unit and its Vt gives the flops; the SRAM views come last.
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Every register of the RTL keeps its own flop, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Leaf gates come from register enables, below the unit gates that the RTL places. Up to 16
# registers of one enable share a gate. Left to the gate's drive, sets were split into gates
# of five or six registers, and each gate draws power on every edge while its unit runs.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -max_bits 16

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FUNC)
synthesize -stages $out/stages
write_hints $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt

# Cell counts by type, flops, clock gates and Vt share.
set counts [dict create]
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set total 0
set flops 0
set gates 0
set macros 0
set vt [dict create L 0 R 0 SL 0]
foreach {name count} $counts {
    incr total $count
    if {[string match fakeram* $name]} {
        incr macros $count
        continue
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        incr flops $count
    }
    if {[string match ICG* $name]} {
        incr gates $count
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        dict incr vt $tag $count
    }
}
set cells [expr {$total - $macros}]

# Flops whose clock comes straight from a clock gate.
set gated 0
foreach cell [get_cells *] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $cell ref_name]]} {
        continue
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] && [string match ICG* [get_property [$driver instance] ref_name]]} {
        incr gated
    }
}
set report [open $out/cell_count.txt w]
puts $report "cells $cells"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report [format "gated_flops %d %.1f%%" $gated [expr {100.0 * $gated / max($flops, 1)}]]
foreach tag {L R SL} {
    puts $report [format "vt_%s %d %.1f%%" $tag [dict get $vt $tag] [expr {100.0 * [dict get $vt $tag] / max($cells, 1)}]]
}
puts $report [format "slvt_share %.4f" [expr {double([dict get $vt SL]) / max($cells, 1)}]]
puts $report ""
foreach name [lsort [dict keys $counts]] {
    puts $report [format "%-32s %d" $name [dict get $counts $name]]
}
close $report

write_netlist $::env(NETLIST)
