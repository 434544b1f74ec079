# VIEWS
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(KIT_RC)
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# SIZE
set cells 0
set cell_area 0.0
set kinds {scan 0 gates 0 buffers 0 inverters 0 ties 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
  switch -glob $name {
    sg13g2_sdf* { dict incr kinds scan }
    sg13g2_slgcp* { dict incr kinds gates }
    sg13g2_buf* { dict incr kinds buffers }
    sg13g2_inv* { dict incr kinds inverters }
    sg13g2_tie* { dict incr kinds ties }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
puts $report "mode $::env(SDC_MODE)"
puts $report "cells $cells"
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "die_um %.2f x %.2f" [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]]
puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]

# TIMING
puts $report [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_slow_ns %.3f" [sta::worst_slack -min -corner slow]]
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $::env(REPORT_FILE)
