# Receiver partition hold repair at the slow and fast corners

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Ask more hold at the SRAMs' clock pins than at the flops, for this repair only
set ram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $ram_pattern" *] -filter "name =~ *CLK"]
set_clock_uncertainty -hold $ram_hold_uncertainty $ram_clocks
puts [format "hold: %d SRAM clock pins with %.2f ns of hold uncertainty" [llength $ram_clocks] $ram_hold_uncertainty]

# Pad the short paths, then legalize
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

unset_clock_uncertainty -hold $ram_clocks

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
