# Timing ECO on the routed database

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists route_adjustments]} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Time the wires as the route stage extracted them, and the nets that the changes make on their global
# routes. Extraction here would drop the detailed router's patches, which the unchanged nets keep.
estimate_parasitics -global_routing
read_spef [file rootname $::env(STAGE_IN)].spef
puts "eco: timing before the changes"
source $::env(FLOW_DIR)/report_slack.tcl

# Note every cell and the pins of every net, to find what the changes touch
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# Mend slews and loads, with scan_en and test_mode freed as at placement. Sign-off's slow corner reads 12%
# more capacitance than the extraction, which took two nets from 0.72 ns to 0.82 ns, and the global routes
# had read them lower still.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $case_ports]

# Pad the short paths into the macros against the wider uncertainty of the hold stage, then every other one
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $eco_macro_master" *] \
  -filter "name =~ *CLK"]
set_clock_uncertainty -hold $eco_macro_hold_uncertainty $macro_clocks
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $macro_clocks

# Pad the scan paths, which only the shift mode times
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Mend the slews that the hold buffers bring. The hold repair sizes them on global routes, and at 7.5 ns a
# buf_1 that it put ahead of a 300 um branch reached 1.2 ns at sign-off's slow corner.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $case_ports]

# Legalize the new cells around the old ones, which stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Clear the wires of every net whose pins changed, and route those nets again
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr added
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: $added cells added, $changed nets changed"
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Count what the router left
set report [open $::env(STAGE_OUT).drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers violations left, [check_antennas] nets over the antenna limit"

estimate_parasitics -global_routing
puts "eco: timing after the changes"
source $::env(FLOW_DIR)/report_slack.tcl

source $::env(FLOW_DIR)/save_stage.tcl
