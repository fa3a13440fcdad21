# Hand-off constraints for one mode and corner

# Open the routed database as the stages do; before the tree is declared the budgets count from the clock port
source $::env(FLOW_DIR)/open_stage.tcl

# Time the routed wires on the parasitics that the hand-off ships for this corner
read_spef $::env(VIEW_SPEF)
puts "constraints: parasitics from $::env(VIEW_SPEF)"

# Read the constraints again behind the tree, now with the parasitics, so that each budget takes its reference
# register from the registers' mean clock arrival as sign-off does
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Read the early and late arrival of a clock's rising edge at a register clock pin
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "constraints: no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Find the budgets' reference registers and their arrivals
set source_file [open $::env(SDC)]
set lines [split [read -nonewline $source_file] \n]
close $source_file
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    lassign [set ::$name] clock_flag clock_name pin_flag pin
    if {$clock_name ne $clock || $pin_flag ne "-reference_pin"} {
      error "constraints: $name holds '[set ::$name]', not a reference register of $clock"
    }
    lassign [rising_arrival $clock $pin] early late
    dict set references $name [list $clock [get_full_name $pin] $early $late]
    puts [format "constraints: %s reaches %s at %.4f ns early and %.4f ns late" $clock [get_full_name $pin] \
      $early $late]
  }
}

# Write the constraints with each budget resolved to a number and the helper left out. The timer counts a -max
# budget from the reference register's late arrival and a -min budget from its early one, so an input budget
# adds that arrival and an output budget takes it away.
set corner $::env(CORNER)
set out [open $::env(HANDOFF_SDC) w]
set first 1
set noted 0
foreach line $lines {
  if {$first} {
    puts $out "$line, $corner corner ($::env(CORNER_NAME))"
    set first 0
    continue
  }
  if {[regexp {^\s*source\s} $line]} {
    if {![string match */signoff/sdc.tcl* $line]} {
      error "constraints: $::env(SDC) sources a file other than the budget helper: $line"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
    if {!$noted} {
      dict for {name reference} $references {
        lassign $reference clock pin early late
        puts $out [format "# At this corner %s reaches the register nearest its mean, %s, at %.4f ns early and %.4f ns late." \
          $clock $pin $early $late]
      }
      puts $out "# Each -max budget below adds the late arrival to an input and takes it from an output, each -min budget"
      puts $out "# the early one."
      set noted 1
    }
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} $line \
       -> indent command name side budget rest]} {
    if {![dict exists $references $name]} {
      error "constraints: $name is not a reference of at_mean_arrival: $line"
    }
    lassign [dict get $references $name] clock pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    puts $out [format "%s%s -clock %s -%s %.4f %s" $indent $command $clock $side $delay $rest]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
    error "constraints: line not resolved: $line"
  }

  # Propagate the clocks at the end of their group, since the budgets count from the routed tree
  if {[regexp {^\s*create_clock\s} $line]} {
    set clocks_open 1
  } elseif {[string trim $line] eq "" && [info exists clocks_open]} {
    puts $out "set_propagated_clock \[all_clocks\]"
    unset clocks_open
  }
  puts $out $line
}
close $out
puts "constraints: $::env(HANDOFF_SDC)"
