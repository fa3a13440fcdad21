# Receiver partition abstract for one corner

# Each corner is written in a session of its own: with several corners loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The constraints carry no driving cell, which would
# otherwise count into every arc of the view.
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Time the routed wires
extract_parasitics -ext_model_file $::env(KIT_RCX)
set corner $::env(CORNER)
write_spef $::env(ABSTRACT)/prd_rx_$corner.spef
read_spef $::env(ABSTRACT)/prd_rx_$corner.spef

write_timing_model -library_name prd_rx_$corner -cell_name prd_rx $::env(ABSTRACT)/prd_rx_$corner.lib
puts "abstract: $::env(ABSTRACT)/prd_rx_$corner.lib"

# The LEF is the same at every corner; it obstructs every layer that the partition uses over the whole outline
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/prd_rx.lef
  puts "abstract: $::env(ABSTRACT)/prd_rx.lef"
}
