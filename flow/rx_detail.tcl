# Receiver partition repair and detailed placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Put a buffer at every port but the clock, as sign-off asks of each port that switches
buffer_ports

# Buffer long and heavy nets, scan_en and the reset among them
repair_design

# Share tie cells along the SRAM pin edges, after the repair that gives each tied pin its own
source $::env(FLOW_DIR)/share_ties.tcl
share_ties $tie_ports $tie_fanout $tie_span

# Mend setup against the ideal clock, with the derates and uncertainty of the constraints
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose

source $::env(FLOW_DIR)/save_stage.tcl
