# Top level global placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers

# Give every tied pin its own tie cell. Synthesis ties the reset pins of all flops without a reset to one
# cell, and timing-driven placement then buffered that constant net into a tree with 2 ns transitions.
foreach tie_port $tie_ports {
  repair_tie_fanout $tie_port
}

global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/save_stage.tcl
