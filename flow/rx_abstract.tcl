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
  set lef $::env(ABSTRACT)/prd_rx.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Give each input's gate area for every layer. The LEF names the layer on which the partition's own wires
  # reach the gate, which the router's antenna check honours and sign-off's does not, so the top's Metal4 wire
  # into scan_in[0], whose gate is reached on Metal5, passed the top's repair and failed sign-off.
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^(\s*ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: $lef, gate areas of $count pins for every layer"
}
