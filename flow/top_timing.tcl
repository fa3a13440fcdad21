# Top level timing of the final database in one mode

source $::env(FLOW_DIR)/open_stage.tcl

read_spef $::env(SPEF)
puts "mode: $::env(SDC)"
source $::env(FLOW_DIR)/report_slack.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
