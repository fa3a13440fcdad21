# Top level fill

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Fill the rows and join the fillers' rails to the supplies
filler_placement $fill_cells
global_connect
check_placement

source $::env(FLOW_DIR)/save_stage.tcl
