# Top level hold repair at the slow and fast corners

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Ask more hold at the log's clock pins than at the flops, for this repair only
set log_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $log_master" *] -filter "name =~ *CLK"]
set_clock_uncertainty -hold $log_hold_uncertainty $log_clocks
puts [format "hold: %d log clock pins with %.2f ns of hold uncertainty" [llength $log_clocks] $log_hold_uncertainty]

# Pad the short paths, mend the loads of the new cells, then legalize
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $case_ports]
detailed_placement
check_placement

unset_clock_uncertainty -hold $log_clocks

# Pad the scan paths too, which only the shift mode times, then read the functional constraints again
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
