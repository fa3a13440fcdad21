# Receiver partition global route and antenna repair

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Keep part of each layer for detailed routing
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete -force $::env(STAGE_OUT).congestion.rpt
global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl

# Mend slews and loads on the global routes, whose detours the placement estimates missed, with scan_en and
# test_mode freed as at placement, then legalize and route the changed nets again
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $case_ports]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl

# Put diodes on nets whose wires collect too much charge for their gates
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    incr diodes
  }
}
puts "antenna: $diodes diodes, [check_antennas] nets over the limit"

# Time the routes as they now stand
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
