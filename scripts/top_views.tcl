# Top level views for one corner

# Each corner is written in a session of its own, so no view takes another corner's delays
source $::env(FLOW_DIR)/open_stage.tcl
read_spef $::env(VIEW_SPEF)
puts "views: parasitics from $::env(VIEW_SPEF)"

set corner $::env(CORNER)
write_timing_model -library_name prd_top_$corner -cell_name prd_top $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB)"

# Write the LEF once, from the slow session, and free the keep-out below TopMetal1
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  source [file join [file dirname [info script]] keepout_lef.tcl]
  puts "views: $::env(VIEW_LEF)"
}
