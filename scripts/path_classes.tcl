# Worst paths by class, flat

# Read the views of the corner
foreach lef $::env(CLASS_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}

# Link the top over the partition's netlist, keeping the hierarchy that read_spef -path needs
foreach netlist $::env(CLASS_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(CLASS_TOP)

# Time the built tree in the mode
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "classes: period %s %.4f" [get_name $clock] [get_property $clock period]]
}

# Read each copy's parasitics under its instance, then the top's own
foreach {instance spef} $::env(CLASS_BLOCK_SPEFS) {
  read_spef -path $instance $spef
  puts "classes: parasitics of $instance from $spef"
}
read_spef $::env(CLASS_SPEF)
puts "classes: parasitics of $::env(CLASS_TOP) from $::env(CLASS_SPEF)"
report_parasitic_annotation

# Count the outputs that drive no net or a net with no load, as the flat timing check does, since they
# have no wire to annotate. A net into a partition lists no pin of it at this level.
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
puts "classes: $open_outputs outputs drive no net or a net with no load"

# Find the macros, the clock gates and the partitions' boundary pins
set macros {}
set kinds [dict create]
foreach pattern $::env(CLASS_MACROS) {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  if {![llength $cells]} {
    puts "classes: macro pattern $pattern matches no cell"
  }
  foreach cell $cells {
    dict lappend kinds [get_property $cell ref_name] $cell
  }
  lappend macros {*}$cells
}
set gates {}
foreach pattern $::env(CLASS_GATES) {
  lappend gates {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
}
set partitions $::env(CLASS_PARTITIONS)
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}] -filter "is_hierarchical == true"]
puts "classes: [llength $macros] macros, [llength $gates] clock gates, [llength $boundary] partition pins"
dict for {kind cells} $kinds {
  puts "classes: kind $kind [llength $cells] macros"
}
set macro_names [dict create]
foreach cell $macros {
  dict set macro_names [get_full_name $cell] 1
}
set gate_names [dict create]
foreach cell $gates {
  dict set gate_names [get_full_name $cell] 1
}

# Split a pin's full name into its level (a partition or the top), its name inside that level and its instance
proc locate {pin} {
  set name [get_full_name $pin]
  set level top
  set local $name
  set first [lindex [split $name /] 0]
  if {$first in $::partitions} {
    set level $first
    set local [string range $name [string length $first/] end]
  }
  set instance ""
  if {![get_property $pin is_port]} {
    set instance [string range $name 0 [string last / $name]-1]
  }
  return [list $level $local $instance]
}

# Name the class of a path, first match wins
proc path_class {start end} {
  lassign [locate $start] start_level start_local start_instance
  lassign [locate $end] end_level end_local end_instance
  if {[dict exists $::macro_names $start_instance]} {
    return sram_output
  }
  if {[dict exists $::macro_names $end_instance]} {
    return sram_input
  }
  if {[dict exists $::gate_names $end_instance]} {
    return clock_gate
  }
  if {$start_level ne $end_level} {
    return partition_port
  }
  if {$end_level ne "top"} {
    foreach {class prefix} $::env(CLASS_UNITS) {
      if {[string match $prefix.* $end_local]} {
        return $class
      }
    }
    return partition_other
  }
  foreach pin [list $start $end] local [list $start_local $end_local] {
    if {[get_property $pin is_port]} {
      set match [string match $::env(CLASS_REGISTER_PORTS) $local]
    } else {
      set match [string match $::env(CLASS_REGISTER_UNIT).* $local]
    }
    if {$match} {
      return register_port
    }
  }
  return top_other
}

# Keep the worst path of each class at each endpoint. A query keeps one path an endpoint, so where paths of
# two classes meet at one endpoint, the better of them is seen only if a query of its own class finds it.
if {$::env(CLASS_SIDE) eq "setup"} {
  set delay max
} else {
  set delay min
}
set worst [dict create]
proc collect {label args} {
  set found [find_timing_paths -path_delay $::delay -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  foreach path $found {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set key [list [path_class $start $end] [get_full_name $end]]
    if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
      dict set ::worst $key [list $slack $start $end]
    }
  }
  puts "classes: query $label found [llength $found] paths"
}

# Query each class by its own objects, then every endpoint
if {[llength $macros]} {
  collect sram_output -from $macros
  collect sram_input -to $macros
}
if {[llength $gates]} {
  collect clock_gate -to $gates
}
if {[llength $boundary]} {
  collect partition_port -through $boundary
}
foreach {class prefix} $::env(CLASS_UNITS) {
  set cells [get_cells -quiet [lmap instance $partitions {string cat $instance / $prefix .*}]]
  if {[llength $cells]} {
    collect $class -to $cells
  }
}
set register_cells [get_cells -quiet $::env(CLASS_REGISTER_UNIT).*]
set register_ports [get_ports -quiet $::env(CLASS_REGISTER_PORTS)]
foreach objects [list $register_cells $register_ports] {
  if {[llength $objects]} {
    collect register_port_from -from $objects
    collect register_port_to -to $objects
  }
}
collect every_endpoint

# Write every kept path, worst first
set rows {}
dict for {key value} $worst {
  lappend rows [list [lindex $key 0] {*}$value]
}
set rows [lsort -real -index 1 $rows]
set out [open $::env(CLASS_PATHS) w]
puts $out "class\tslack\tendpoint\tstartpoint"
foreach row $rows {
  lassign $row class slack start end
  puts $out [format "%s\t%.4f\t%s\t%s" $class $slack [get_full_name $end] [get_full_name $start]]
}
close $out
puts "classes: [llength $rows] paths written to $::env(CLASS_PATHS)"

# Report the worst paths of each class in full
set reports $::env(CLASS_REPORTS)
file delete -force $reports
set reported [dict create]
foreach row $rows {
  lassign $row class slack start end
  if {[dict exists $reported $class] && [dict get $reported $class] >= $::env(CLASS_REPORT_COUNT)} {
    continue
  }
  dict incr reported $class
  if {[get_property $start is_port]} {
    set from [list -from $start]
  } else {
    set from [list -from [get_property $start instance] -through $start]
  }
  set handle [open $reports a]
  puts $handle [format "\n==== %s, %s slack %.3f ns at %s\n" $class $::env(CLASS_SIDE) $slack [get_full_name $end]]
  close $handle
  report_checks {*}$from -to $end -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $reports
}
puts "classes: [tcl::mathop::+ 0 {*}[dict values $reported]] path reports written to $reports"

# Report the worst path from each macro kind in full. A query of its own keeps a kind's worst path that an
# endpoint's worse path from another kind would hide.
set kind_reports $::env(CLASS_KIND_REPORTS)
file delete -force $kind_reports
set kind_paths [dict create]
dict for {kind cells} $kinds {
  set path [lindex [find_timing_paths -from $cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    puts "classes: kind path $kind none"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  dict set kind_paths $kind [list $start $end]
  puts [format "classes: kind path %s %.4f %s %s" $kind $slack [get_full_name $end] [get_full_name $start]]
  set handle [open $kind_reports a]
  puts $handle [format "\n==== %s, %s slack %.3f ns at %s\n" $kind $::env(CLASS_SIDE) $slack [get_full_name $end]]
  close $handle
  report_checks -from [get_property $start instance] -through $start -to $end -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $kind_reports
}
puts "classes: [dict size $kind_paths] kind reports written to $kind_reports"

# Find the clock pin of a macro output. Each port of a macro has its own clock pin, named like its output
# (A_CLK for A_DOUT).
proc output_clock {start} {
  set macro [get_property $start instance]
  set output_name [get_property [get_property $start liberty_port] name]
  if {![regexp {^([A-Z]+)_DOUT} $output_name -> port]} {
    error "classes: no clock pin is known for [get_full_name $start]"
  }
  set clock_pin [get_pins -of_objects $macro -filter "name == ${port}_CLK"]
  if {[llength $clock_pin] != 1} {
    error "classes: [get_full_name $macro] has no pin ${port}_CLK"
  }
  return $clock_pin
}

# Measure a macro's clock to output on one path, from its clock pin to its output
proc output_delay {start end clock_pin} {
  set path [lindex [find_timing_paths -through $start -to $end -path_delay max] 0]
  set output_arrival [get_property [lindex [get_property $path points] 0] arrival]
  return [expr {$output_arrival - [get_property $clock_pin arrival_max_rise]}]
}

# Measure the clock to output arc on the worst SRAM output path and on each kind's worst path, with the late
# cell derate and then without it
if {$::env(CLASS_SIDE) eq "setup"} {
  set measured {}
  set worst_output [lsearch -inline -index 0 $rows sram_output]
  if {$worst_output eq ""} {
    puts "classes: no SRAM output path"
  } else {
    lassign $worst_output class slack start end
    lappend measured [list sram $start $end [output_clock $start]]
  }
  dict for {kind ends} $kind_paths {
    lassign $ends start end
    lappend measured [list $kind $start $end [output_clock $start]]
  }
  set arcs [dict create]
  foreach derate {late none} {
    if {$derate eq "none"} {
      set_timing_derate -late 1.0 -cell_delay
    }
    foreach item $measured {
      lassign $item label start end clock_pin
      dict lappend arcs $label [output_delay $start $end $clock_pin]
    }
  }
  foreach item $measured {
    lassign $item label start end clock_pin
    set macro [get_property $start instance]
    if {$label eq "sram"} {
      puts [format "classes: sram arc %s %s %s %.4f %.4f" [get_full_name $clock_pin] [get_full_name $start] \
        [get_property $macro ref_name] {*}[dict get $arcs $label]]
    } else {
      puts [format "classes: kind arc %s %s %s %.4f %.4f" $label [get_full_name $clock_pin] [get_full_name $start] \
        {*}[dict get $arcs $label]]
    }
  }
}
puts "classes: done"
