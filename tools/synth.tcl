# Synthesis of one level

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
puts "synthesis: $top into $out_dir"

# Read the kit, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, with a hardened partition left as a black box. Its abstract's Liberty times the
# box and lets the netlist name it as a cell, without the parameters that layout tools refuse.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
  }
  foreach lib $::env(SYNTH_BOX_LIBS) {
    read_liberty $lib
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# Keep the instantiated clock gates, also those that are always enabled
link_design
set gates [get_cells -hierarchical -quiet * -filter "ref_name =~ $::env(SYNTH_CLOCK_GATE)"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constrain and build
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# The stages guide the equivalence checker and leave the netlist as it is
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the figures
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_results
