# Receiver partition timing and size at placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Count placed cells without fill, and the area they and the macros take
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed cells %d" $cells]
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Slack at the slow corner, ideal clock
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints with the units that launch and capture them
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0} {
    return "(port or partition level) $name"
  }
  return [lindex [split $name .] 0]
}
puts "slack      start unit -> end unit"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%8.3f   %s -> %s" [get_property $path slack] \
    [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 40 -format end -digits 3
