# Receiver partition clock tree

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/gated_trees.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Build a balanced tree within the kit's fanout and the skew window
clock_tree_synthesis -sink_clustering_size $cts_fanout -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Give slow macro clock pins a buffer of their own, beside the leaf that drove them. Each bank presents two
# clock pins, and a buf_4 leaf that the builder hung on two banks reached 0.298 ns at sign-off's slow corner,
# against the 0.3 ns limit. A buf_8 in place of that leaf brought the banks 0.08 ns earlier, past the 0.3 ns
# lead on the flops, and one beside the pins came after the first flops.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
estimate_parasitics -placement
set slow_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $ram_pattern" *] -filter "name =~ *CLK"] {
  if {[get_property $pin slew_max_rise] < $macro_clock_slew} continue
  dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $slow_pins {
  set leaf [[[$block findNet $net] getFirstOutput] getInst]
  lassign [$leaf getLocation] x y
  set location [list [expr {double($x) / $dbu + [[$leaf getMaster] getWidth] / double($dbu)}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location $location \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  puts [format "clock: %d macro clock pins of %s behind %s beside %s" [llength $pins] $net $macro_clock_buffer [$leaf getName]]
  incr index
}

# Legalize the tree's buffers
detailed_placement
check_placement

# Let the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Measure the macros' lead on the flops. A macro clocked after the flops loses input hold and read time,
# so the stage stops there.
set ram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $ram_pattern" *] -filter "name =~ *CLK"]
set macro_arrivals {}
foreach pin $ram_clocks {
  lappend macro_arrivals [get_property $pin arrival_max_rise]
}
set flop_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $ram_masters} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set flop_first [tcl::mathfunc::min {*}$flop_arrivals]
set flop_last [tcl::mathfunc::max {*}$flop_arrivals]
set macro_first [tcl::mathfunc::min {*}$macro_arrivals]
set macro_last [tcl::mathfunc::max {*}$macro_arrivals]
puts [format "clock: %d flops from %.3f to %.3f ns, mean %.3f ns" [llength $flop_arrivals] $flop_first $flop_last $flop_mean]
puts [format "clock: %d macro clock pins from %.3f to %.3f ns, %.3f to %.3f ns ahead of the flops' mean" \
  [llength $macro_arrivals] $macro_first $macro_last [expr {$flop_mean - $macro_last}] [expr {$flop_mean - $macro_first}]]
report_gated_trees $clock_gate_master
if {$macro_last > $flop_mean || $flop_first - $macro_first > $macro_lead_limit} {
  error "clock: the macros are not within $macro_lead_limit ns ahead of the flops"
}

source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
