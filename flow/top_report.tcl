# Top level timing and size at placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Count the top's own placed cells without fill, and the strip's utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_bottom 0
foreach name $partition_names {
  set strip_bottom [expr {max($strip_bottom, [[[$block findInst $name] getBBox] yMax])}]
}
set cells 0
set cell_area 0.0
set strip_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
    set strip_area [expr {$strip_area + $area}]
  }
}
set die [$block getDieArea]
set placeable [expr {double([$die dx]) * ([$die yMax] - $strip_bottom) / $dbu / $dbu - $keepout_size * $keepout_size}]
puts [format "placed cells %d, cell area %.0f um2" $cells $cell_area]
puts [format "strip utilization %.1f%% of %.0f um2" [expr {100.0 * $strip_area / $placeable}] $placeable]

# Report slack at the slow corner, with ideal clocks and the partitions by their Liberty views
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 40 -format end -digits 3
