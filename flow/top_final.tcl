# Top level final database

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Save the database, its DEF and the netlist before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save_stage.tcl
write_verilog $::env(STAGE_OUT).v

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
source $::env(FLOW_DIR)/report_slack.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
