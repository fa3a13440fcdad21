# Receiver partition repair behind the clock tree

# The stage opens with the tree marked as built, so the constraints are read again with the port budgets
# counted from the registers' mean clock arrival.
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Mend slew, load and fanout, then setup with the propagated clock, with scan_en and test_mode freed as at
# placement
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 0 [get_ports $case_ports]

# Legalize
detailed_placement
check_placement

source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
