# Timing of one level from its hand-off views

# Read the kit and the level's views
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Watch the constraints' object queries and port budgets. A query that finds nothing is reported with its line,
# which the timer keeps while it reads the file a line at a time, and each port with a budget with its clock.
proc constraint_line {} {
  set line ?
  if {[info exists ::sta::include_line]} {
    set line $::sta::include_line
  }
  return "[file tail [info script]]:$line"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command unwatched_$command
  proc $command {args} [format {
    set found [unwatched_%1$s {*}$args]
    if {![llength $found]} {
      puts "handoff: unmatched [constraint_line] %1$s [join $args]"
    }
    return $found
  } $command]
}
foreach command {set_input_delay set_output_delay} {
  rename $command unwatched_$command
  proc $command {args} [format {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [lindex $args end] {
      puts "handoff: budget %1$s [get_full_name $port] $clock"
    }
    unwatched_%1$s {*}$args
  } $command]
}
read_sdc $::env(CHECK_SDC)
puts "handoff: read $::env(CHECK_SDC)"
foreach command {get_ports get_pins get_cells get_nets get_clocks set_input_delay set_output_delay} {
  rename $command {}
  rename unwatched_$command $command
}

# Time as sign-off does, with on-chip variation, recovery and removal, and gated clocks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the endpoints without a constraint. An endpoint that only an asynchronous input reaches is held by the
# input's set_max_delay instead, and counts as constrained.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [lrange [split $text \n] 1 end] {
  set pin [string trim $line]
  if {$pin eq ""} continue
  set end [get_pins -quiet $pin]
  if {![llength $end]} {
    set end [get_ports -quiet $pin]
  }
  if {[llength [find_timing_paths -to $end -path_delay max]]} {
    puts "handoff: bounded $pin"
    continue
  }
  if {[incr unconstrained] <= 20} {
    puts "handoff: unconstrained $pin"
  }
}
puts "handoff: unconstrained endpoints $unconstrained"

# Count the nets that the parasitics leave out, passing over outputs that drive nothing
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  error "handoff: no parasitic annotation report"
}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {[llength $net] && $ends < 2} {
    continue
  }
  if {[incr unannotated] <= 20} {
    puts "handoff: unannotated $name"
  }
}
puts "handoff: unannotated drivers $unannotated"

# Report the worst paths and the worst slack of each side
foreach {side label} {max setup min hold} {
  report_checks -path_delay $side -format full_clock_expanded -digits 4 > $::env(CHECK_REPORT).$label.rpt
  set slack [worst_slack -$side]
  puts "handoff: $label [expr {$slack < 1e20 ? [format %.6f $slack] : {none}}]"
}
puts "handoff: done"
