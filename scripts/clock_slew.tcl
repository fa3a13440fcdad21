# Clock slew of one level, corner and mode

# Read the views of the corner
foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}

# Link the final netlist
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)

# Time the built tree in the mode
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of the corner
read_spef $::env(SLEW_SPEF)
puts "clock_slew: parasitics from $::env(SLEW_SPEF)"

# Name every clock net driver that the parasitics miss. Spare cells and unused partition outputs may lack
# them too, but they carry no clock.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "clock_slew: the annotation report names $name, which is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  incr missing
  if {[sta::is_clock $pin]} {
    puts "clock_slew: unannotated $name"
  }
}
puts "clock_slew: $missing drivers without full parasitics"

# Collect every port and leaf pin on a clock network. The search runs from each clock source through
# buffers, inverters, clock gates and muxes, and stops at the clock pins of registers, macros and
# partitions. Pins that the mode's case analysis cuts off are left out.
set clock_ports {}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend clock_ports $port
  }
}
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}

# Mark the clock pins of registers, latches, macros and partitions
set sinks [dict create]
set outside {}
foreach pin [all_registers -clock_pins] {
  if {[sta::is_clock $pin]} {
    dict set sinks [get_full_name $pin] 1
  } else {
    lappend outside [get_full_name $pin]
  }
}
if {[llength $outside]} {
  puts "clock_slew: [llength $outside] register clock pins on no clock, first [lindex [lsort $outside] 0]"
}

# Write the rise and fall slew of every clock port and pin, as the late analysis sees them. The SDC's
# derates scale delays only, so the slews are the same with or without them.
set out [open $::env(SLEW_PINS) w]
puts $out "pin\tcell\tcell_pin\tdirection\tsink\trise\tfall"
foreach port $clock_ports {
  puts $out [format "%s\tport\t%s\t%s\t0\t%s\t%s" [get_full_name $port] [get_full_name $port] \
    [get_property $port direction] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  puts $out [format "%s\t%s\t%s\t%s\t%d\t%s\t%s" $name [get_property [get_property $pin instance] ref_name] \
    [get_property $pin lib_pin_name] [get_property $pin direction] [dict exists $sinks $name] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
close $out
set count [expr {[llength $clock_ports] + [llength $clock_pins]}]
puts "clock_slew: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "clock_slew: $count clock pins, [dict size $sinks] of them sinks, written to $::env(SLEW_PINS)"
puts "clock_slew: done"
