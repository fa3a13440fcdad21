# Top level clock tree

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/gated_trees.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer [$db findMaster $trunk_buffer]

# Find each partition's clock pin, west to east, and the strip's first and last rows
set leaf_x {}
set strip_bottom 0
foreach name $partition_names {
  set box [[[$block findInst $name] findITerm $partition_clock_pin] getBBox]
  lappend leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set strip_bottom [expr {max($strip_bottom, [[[$block findInst $name] getBBox] yMax])}]
}
set low_row {}
set high_row {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y < $strip_bottom} continue
  if {$low_row eq "" || $y < $low_row} {
    set low_row $y
  }
  if {$high_row eq "" || $y > $high_row} {
    set high_row $y
  }
}

# Add a trunk buffer centred on x in a row, driving a new net of the given name
proc add_trunk_buffer {name x y input} {
  global block buffer
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  $inst setLocation [expr {round($x) - [$buffer getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Take the sinks off the port's net first, and keep the port on it alone
set port_net [[$block findBTerm $clock_port] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Build the trunk as a balanced binary tree in one dimension. The root stands at the middle of the four
# clock pins, each half of the trunk gets a repeater halfway to its branch point, and each branch point
# drives the leaf buffers above its two partitions, so every path passes four buffers over the same length
# of wire. The port drives the root through a buffer of its own.
lassign $leaf_x x0 x1 x2 x3
set west_branch [expr {($x0 + $x1) / 2.0}]
set east_branch [expr {($x2 + $x3) / 2.0}]
set root [expr {($west_branch + $east_branch) / 2.0}]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_feed [add_trunk_buffer clk_trunk_port $port_x $high_row $port_net]
set root_net [add_trunk_buffer clk_trunk_root $root $low_row $port_feed]
set west_half [add_trunk_buffer clk_trunk_west_half [expr {($root + $west_branch) / 2}] $low_row $root_net]
set east_half [add_trunk_buffer clk_trunk_east_half [expr {($root + $east_branch) / 2}] $low_row $root_net]
set west_net [add_trunk_buffer clk_trunk_west $west_branch $low_row $west_half]
set east_net [add_trunk_buffer clk_trunk_east $east_branch $low_row $east_half]
set leaf_nets {}
foreach x $leaf_x branch [list $west_net $west_net $east_net $east_net] index {0 1 2 3} {
  lappend leaf_nets [add_trunk_buffer clk_leaf_$index $x $low_row $branch]
}
puts [format "clock: trunk root at %.2f um, branch points at %.2f and %.2f um, leaves at %s um" \
  [expr {$root / $dbu}] [expr {$west_branch / $dbu}] [expr {$east_branch / $dbu}] \
  [join [lmap x $leaf_x {format %.2f [expr {double($x) / $dbu}]}] { }]]

# Hang every sink on the leaf nearest to it, the partition's clock pin among them
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach leaf {1 2 3} {
    if {abs($x - [lindex $leaf_x $leaf]) < abs($x - [lindex $leaf_x $nearest])} {
      set nearest $leaf
    }
  }
  $iterm connect [lindex $leaf_nets $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "clock: sinks on the leaves, west to east: [join $counts { }]"

# Keep the trunk as built and legalize it
set trunk_nets [list $port_feed $root_net $west_half $east_half $west_net $east_net]
set_dont_touch [get_cells [lmap net [concat $trunk_nets $leaf_nets] {string cat [$net getName] _buffer}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
detailed_placement

# Grow the trees behind the clock gates on the leaves first. Built in the same call as the leaves, they came
# 0.4 to 0.7 ns late, because the leaves took the gates for plain sinks.
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni [lmap net $leaf_nets {$net getName}]} continue
  lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock: trees behind the gates on [join $gated { }]"
clock_tree_synthesis -clk_nets $gated -root_buf $gate_root_buffer -sink_clustering_size $cts_fanout -max_skew $cts_max_skew -max_slew $cts_max_slew

# Hold the gated trees as built while the leaves grow. The leaves' call otherwise resizes them into its own
# balance, with a buf_16 at each gate and inv_16 cells below it.
set gated_cells {}
foreach net $gated {
  lappend gated_cells {*}[tree_cells $net]
}
set gated_cells [get_cells $gated_cells]
set_dont_touch $gated_cells

# Drive reg_clk from a buffer beside its port. The register port's flops sit about 0.55 mm east of the west
# pins, and with the port's driver alone on that wire the tree's first inverters saw 0.302 ns at the slow
# corner, over the 0.3 ns limit.
set register_port_net [[$block findBTerm $register_clock_port] getNet]
set register_sinks [$register_port_net getITerms]
foreach iterm $register_sinks {
  $iterm disconnect
}
set port_box [[lindex [[$block findBTerm $register_clock_port] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom} continue
  if {$port_row eq "" || abs([$box yMin] - $port_y) < abs([[$port_row getBBox] yMin] - $port_y)} {
    set port_row $row
  }
}
set row_box [$port_row getBBox]
set register_net [add_trunk_buffer reg_clk_trunk_port [expr {[$row_box xMin] + [$buffer getWidth]}] \
  [$row_box yMin] $register_port_net]
foreach iterm $register_sinks {
  $iterm connect $register_net
}
set_dont_touch [get_cells reg_clk_trunk_port_buffer]
detailed_placement

# Grow a tree below each leaf, and one on reg_clk. Each partition pin counts with the latency of its view and
# each gate with the tree behind it, so the top's registers on a leaf arrive with the partition's.
set tree_nets [lmap net [concat $leaf_nets [list $register_net]] {$net getName}]
puts "clock: trees on [join $tree_nets { }]"
# The builder gave one leaf net nine branches of its own beside the partition's pin, over the kit's fanout, so
# the leaves are built one load under it
set_max_fanout [expr {$cts_fanout - 1}] [current_design]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_fanout -max_skew $cts_max_skew -max_slew $cts_max_slew
set_max_fanout $cts_fanout [current_design]
set_propagated_clock [all_clocks]
unset_dont_touch $gated_cells

# Strengthen the weak buffers inside the tree where the buffers they drive see a slow edge. The builder left
# a buf_1 on four leaf buffers of clk_leaf_1 at 0.254 ns by the estimate, which sign-off's slow corner read as
# 0.295 ns against the 0.3 ns limit. Every swap brings its branch ahead of the rest, so only edges past the
# threshold are mended, and buffers that drive registers keep their size: a stronger one there moved its
# registers 0.09 ns ahead and the flops' window to 0.306 ns.
estimate_parasitics -placement
set strengthened {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_buffer_upsize $master]} continue
  set worst 0.0
  set inner 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {$inner && $worst > $clock_upsize_slew} {
    $inst swapMaster [$db findMaster [dict get $clock_buffer_upsize $master]]
    lappend strengthened [$inst getName]
  }
}
puts "clock: [llength $strengthened] weak tree buffers made one size stronger: [join $strengthened { }]"

# Legalize the tree's buffers
detailed_placement
check_placement

# Let the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a view's clock latency range at its clock pin, interpolated at the pin's slew
proc view_latency {file pin slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "\n    pin(" $text [expr {$start + 1}]]]
  set range {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    regexp $pattern $body -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set first [lindex $delays [expr {$i - 1}]]
        set value [expr {$first + $share * ([lindex $delays $i] - $first)}]
        break
      }
    }
    lappend range $value
  }
  return $range
}

# Measure the arrivals at the slow corner: the top's flops, the log, and each partition's registers from its
# pin and its view. Flat timing on the routed levels gives the final figures.
set view [lsearch -inline [split $::env(KIT_LIBS)] "*/${partition_master}_*.lib"]
proc top_arrivals {} {
  global clock_port partition_master log_master
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $partition_master} continue
    if {$master eq $log_master} {
      lappend macros [get_property $pin arrival_max_rise]
    } else {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  list $flops $macros
}
proc partition_arrivals {name} {
  global partition_clock_pin view
  set pin [get_pins $name/$partition_clock_pin]
  set arrival [get_property $pin arrival_max_rise]
  lassign [view_latency $view $partition_clock_pin [get_property $pin slew_max_rise]] early late
  list $arrival [expr {$arrival + $early}] [expr {$arrival + $late}]
}
lassign [top_arrivals] flops macros
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

# Delay each partition's clock pin until its latest registers, by its view, arrive with the mean of the top's
# flops, which the tree builder leaves about 0.2 ns after them. Its SRAMs then lead the flops, as they should.
foreach name $partition_names {
  set pin [get_pins $name/$partition_clock_pin]
  set added 0
  while {$added < $partition_delay_limit} {
    lassign [partition_arrivals $name] arrival early late
    set net [get_nets -of_objects $pin]
    set loads [list $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] eq $antenna_diode} {
        lappend loads $load
      }
    }
    set box [[[$block findInst $name] findITerm $partition_clock_pin] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 2.0}]]
    set cell [insert_buffer -buffer_cell $partition_delay_buffer -load_pins $loads -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_late]
    estimate_parasitics -placement
    lassign [partition_arrivals $name] new_arrival new_early new_late
    if {$new_late - $flop_mean > $flop_mean - $late} {
      remove_buffers [get_full_name $cell]
      estimate_parasitics -placement
      break
    }
    incr added
  }
  lassign [partition_arrivals $name] arrival early late
  puts [format "clock: %s pin behind %d delay buffers at %.3f ns, its registers from %.3f to %.3f ns by its view" \
    $name $added $arrival $early $late]
}
detailed_placement
check_placement
estimate_parasitics -placement

# Report each gated branch, and the window over both levels
report_gated_trees $clock_gate_master
lassign [top_arrivals] flops macros
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
puts [format "clock: %d top flops from %.3f to %.3f ns, mean %.3f ns" [llength $flops] \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $flop_mean]
puts [format "clock: log clock pins from %.3f to %.3f ns" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
set arrivals [concat $flops $macros]
foreach name $partition_names {
  lappend arrivals {*}[lrange [partition_arrivals $name] 1 2]
}
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts [format "clock: insertion %.3f ns at most, skew %.3f ns, across both levels by the views" $last [expr {$last - $first}]]

source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
