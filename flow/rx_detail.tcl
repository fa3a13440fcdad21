# Receiver partition repair and detailed placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer long and heavy nets, scan_en and the reset among them
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

source $::env(FLOW_DIR)/save_stage.tcl
