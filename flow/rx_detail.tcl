# Receiver partition repair and detailed placement

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Put a buffer at every port but the clock, as sign-off asks of each port that switches. buffer_ports skips
# the ports held by case analysis, which get their buffers here.
buffer_ports
set block [ord::get_db_block]
foreach name $case_ports {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port -net_name ${name}_buffered
  puts "detail: buffered $name"
}

# Buffer long and heavy nets, scan_en and the reset among them. scan_en and test_mode are freed for this
# repair, since under case analysis they carry no transition, and their trees into every scan flop reached
# 1.04 ns at the slow corner at sign-off.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $case_ports]

# Share tie cells along the SRAM pin edges, after the repair that gives each tied pin its own
source $::env(FLOW_DIR)/share_ties.tcl
share_ties $tie_ports $tie_fanout $tie_span

# Mend setup against the ideal clock, with the derates and uncertainty of the constraints. test_mode and
# scan_en are freed here too, so that the reset bypass from rst_n is held within the cycle: in the shift
# mode the top bounds rst_n to every register at 8.0 ns, and that path missed it by 1.67 ns inside u_rx3
# while only the functional path through the reset register was repaired.
unset_case_analysis [get_ports $case_ports]
repair_timing -setup
set_case_analysis 0 [get_ports $case_ports]

# Lay down the spare groups. Scan stitching has run already, so no chain takes their flops.
source $::env(FLOW_DIR)/spares.tcl
add_spare_groups $spare_prefix $spare_cells $spare_sites $spare_span_sites $spare_sets $spare_tie $spare_tie_fanout

# Legalize
detailed_placement
improve_placement
check_placement -verbose

source $::env(FLOW_DIR)/save_stage.tcl
