source [file join [file dirname [info script]] measure.tcl]
set key slvt_share
set limit 28.0
start_report $key

set path [input_file $key CHECK_INPUT]
read_design $key $path
report_line $key "input $path"

# CELLS BY THRESHOLD VOLTAGE
# Spare cells serve no function until a metal change uses them, so they stay out of both counts.
# They must be RVT, since counting them would then only lower the share.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set spare_counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
    give_up $key "no threshold voltage in the name of [$master getName] ([plain_name $inst])"
  }
  if {[string match spare_* [plain_name $inst]]} {
    dict incr spare_counts $flavor
    incr spares
    continue
  }
  dict incr counts $flavor
  incr total
}
if {$total == 0} {
  give_up $key "no standard cells in $path"
}
if {$spares > 0} {
  verdict $key "$spares spare cells left out of both counts, [dict get $spare_counts R] of them RVT" "every spare cell RVT" \
    [expr {[dict get $spare_counts R] == $spares}]
} else {
  puts "SPARE $key: no spare cells"
  report_line $key "SPARE $key: no spare cells"
}

foreach flavor {R L SL SRAM} {
  report_line $key [format "%-5s %7d cells %6.2f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
verdict $key [format "%.2f%% SLVT of %d cells" $share $total] "at most $limit%" [expr {$share <= $limit}]
finish_check
