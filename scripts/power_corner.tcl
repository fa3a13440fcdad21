# Power of one level at one corner

# Read the views of the corner and the final layout
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
puts "power: $::env(POWER_LEVEL) at $::env(POWER_CORNER) from $::env(POWER_DEF)"

# Time the built tree on the corner's extracted wires
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
puts "power: parasitics from $::env(POWER_SPEF)"
report_parasitic_annotation

# Read the workload's activity, one line a pin or port with its transitions per second and its duty
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $file
puts "power: [dict size $activity] activities read from $::env(POWER_ACTIVITY)"

# Name an object as the activity does, with the hierarchy written in dots and no escapes
proc activity_name {object} {
  return [string map {/ .} [string map {\\ {}} [get_full_name $object]]]
}

# Annotate every pin and input port that the activity names. The clock port keeps the clock's own
# activity.
set per_time_unit [sta::time_ui_sta 1.0]
set pins [get_pins -hierarchical *]
set annotated 0
foreach pin $pins {
  set name [activity_name $pin]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $per_time_unit}] -duty $duty
    incr annotated
  }
}
foreach port [all_inputs -no_clocks] {
  set name [activity_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_time_unit}] -duty $duty
  }
}
set pin_count [llength $pins]
set annotated_pct [expr {100.0 * $annotated / max(1, $pin_count)}]
puts [format "power: %d of %d pins annotated (%.2f%%)" $annotated $pin_count $annotated_pct]

# Report the groups
set scene [sta::cmd_scene]
report_power -scene $scene -digits 4
set result [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
  set power($group) [lrange $result 0 3]
  set result [lrange $result 4 end]
}

# Take the hardened partitions out of the level's own power, because each copy counts with the power of
# its own run at the same corner
set blocks {}
if {[info exists ::env(POWER_BLOCK)]} {
  set blocks [get_cells -filter "ref_name == $::env(POWER_BLOCK)"]
  report_power -instances $blocks -scene $scene -digits 4
}
set blocks_power {0.0 0.0 0.0 0.0}
foreach block $blocks {
  set blocks_power [lmap sum $blocks_power part [sta::instance_power $block $scene] {expr {$sum + $part}}]
}
foreach group {total macro} {
  set power($group) [lmap part $power($group) left_out $blocks_power {expr {$part - $left_out}}]
}

# Write the level's own power and its groups in mW
set out [open $::env(POWER_OUT) w]
puts $out "level $::env(POWER_LEVEL)"
puts $out "corner $::env(POWER_CORNER)"
lassign $power(total) internal switching leakage total
foreach name {own internal switching leakage} value [list $total $internal $switching $leakage] {
  puts $out [format "%s_mw %.4f" $name [expr {$value * 1e3}]]
}
foreach group {sequential combinational clock macro pad} {
  puts $out [format "%s_mw %.4f" $group [expr {[lindex $power($group) 3] * 1e3}]]
  puts [format "power: %-13s %9.3f mW" $group [expr {[lindex $power($group) 3] * 1e3}]]
}
puts $out "copies_left_out [llength $blocks]"
puts $out [format "copies_left_out_mw %.4f" [expr {[lindex $blocks_power 3] * 1e3}]]
puts $out [format "annotated_pct %.2f" $annotated_pct]
close $out
puts [format "power: %s own %.3f mW at %s, %d partition copies left out (%.3f mW in this session)" \
  $::env(POWER_LEVEL) [expr {$total * 1e3}] $::env(POWER_CORNER) [llength $blocks] [expr {[lindex $blocks_power 3] * 1e3}]]
puts "power: figures written to $::env(POWER_OUT)"
