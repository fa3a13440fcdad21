# Partition budgets against the top

# Read the views of the corner
foreach lef $::env(BUDGET_LEFS) {
  read_lef $lef
}
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}

# Link the final netlist
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_TOP)

# Time the built tree in the mode
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of the corner
read_spef $::env(BUDGET_SPEF)
puts "budgets: parasitics from $::env(BUDGET_SPEF)"
report_parasitic_annotation

# Name each clock with its period
foreach clock [all_clocks] {
  puts [format "budgets: clock %s period %.4f" [get_name $clock] [get_property $clock period]]
}

# Resolve the partition's budgets
# write_sdc names each budgeted port alone, whatever loops built the lists. The budgets count from the mean
# clock arrival at the registers, which the abstract's arcs hold from the clock pin on.
if {$::env(BUDGET_ROLE) eq "partition"} {
  write_sdc $::env(BUDGET_RESOLVED)
  puts "budgets: constraints written to $::env(BUDGET_RESOLVED)"
  foreach clock [all_clocks] {
    puts [format "budgets: mean arrival of %s %.6f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
} else {
  # Find the copies of the partition
  set copies [get_cells * -filter "ref_name == $::env(BUDGET_PARTITION)"]
  puts "budgets: [llength $copies] copies of $::env(BUDGET_PARTITION): [lsort [lmap copy $copies {get_full_name $copy}]]"

  # Write the late and early arrival and slack of each transition at every pin of every copy. A pin that no
  # path reaches reads INF or -INF.
  set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  set out [open $::env(BUDGET_PINS) w]
  puts $out [join [concat {instance port direction clocks} $properties] "\t"]
  set count 0
  foreach copy $copies {
    foreach pin [get_pins -of_objects $copy] {
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      set row [list [get_full_name $copy] [get_property $pin lib_pin_name] [get_property $pin direction] \
        [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
      foreach property $properties {
        lappend row [get_property $pin $property]
      }
      puts $out [join $row "\t"]
      incr count
    }
  }
  close $out
  puts "budgets: $count partition pins written to $::env(BUDGET_PINS)"
}
puts "budgets: done"
