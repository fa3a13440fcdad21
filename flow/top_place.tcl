# Top level global placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/save_stage.tcl
