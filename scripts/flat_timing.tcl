# Flat timing of one corner and mode

# Read the views of the corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the partition's netlist, keeping the hierarchy that read_spef -path needs
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read each copy's parasitics under its instance, then the top's own
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
  puts "flat: parasitics of $instance from $spef"
}
read_spef $::env(FLAT_SPEF)
puts "flat: parasitics of $::env(FLAT_TOP) from $::env(FLAT_SPEF)"
report_parasitic_annotation

# Count the outputs that drive no net, such as the spare cells' at both levels, or a net with no load, such
# as a spare tie whose loads a change took, since they have no wire to annotate. A net into a partition
# lists no pin of it at this level, so those nets are found from the partitions' pins.
set into_partitions [dict create]
foreach pin [get_pins -of_objects [get_cells * -filter "is_hierarchical == true"]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set into_partitions [get_full_name $net] 1
  }
}
set open_outputs 0
foreach pin [get_pins -of_objects [get_cells * -filter "is_hierarchical == false"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    incr open_outputs
  } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq ""
            && ![dict exists $into_partitions [get_full_name $net]]} {
    incr open_outputs
  }
}
puts "flat: $open_outputs outputs drive no net or a net with no load"

# Report the worst path of each side
foreach side {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "flat: $name none"
    continue
  }
  puts [format "flat: %s %.4f %s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -group_path_count 1 -digits 3
}

# Write the clock arrival at every register and macro clock pin of each clock. The arrival that setup sees
# is derated late and the one that hold sees early, so the checks take the midpoint.
set out [open $::env(FLAT_ARRIVALS) w]
puts $out "pin\tcell\tclock\tearly\tlate"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set cell [get_property [get_property $pin instance] ref_name]
    puts $out [format "%s\t%s\t%s\t%s\t%s" [get_full_name $pin] $cell $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    incr count
  }
  puts "flat: $count clock pins of $name written to $::env(FLAT_ARRIVALS)"
}
close $out
puts "flat: done"
