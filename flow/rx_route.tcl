# Receiver partition detailed route

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Count what the router left
set report [open $::env(STAGE_OUT).drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers violations left, [check_antennas] nets over the antenna limit"

source $::env(FLOW_DIR)/save_stage.tcl

# Extract the routed wires for the ECO stage, after the save, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(STAGE_OUT).spef
