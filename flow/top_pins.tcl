# Top level pins

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Put each sample port straight under its partition pin
set placed {}
foreach {name prefix} $sample_ports {
  set inst [$block findInst $name]
  set count 0
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    if {![string match $prefix* $port_name]} continue
    set pin_name rx_[string range $port_name [string length $prefix] end]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "pins: $name has no pin $pin_name for $port_name"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port_name -layer $pin_layers_vertical -location [list $x 0] -pin_size $pin_size_vertical \
      -force_to_die_boundary
    lappend placed $port_name
    incr count
  }
  puts "pins: $count sample ports under $name"
}

# Put the clock at the centre of the north edge
place_pin -pin_name $clock_port -layer $pin_layers_vertical -location [list [expr {$die_width / 2}] $die_height] \
  -pin_size $pin_size_vertical -force_to_die_boundary
lappend placed $clock_port
puts [format "pins: %s at %.2f on the north edge" $clock_port [expr {$die_width / 2}]]

# Sort the other ports by name
set west {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name in $placed || [$port getSigType] in {POWER GROUND}} continue
  set side {}
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  if {$side eq ""} {
    error "pins: $name belongs to no edge"
  }
  lappend $side $name
}
puts "pins: [llength $west] west, [llength $north] north"

# Keep the west group beside the strip, above the partitions, and the north group around the clock
set strip_bottom 0.0
foreach name $partition_names {
  set strip_bottom [expr {max($strip_bottom, double([[[$block findInst $name] getBBox] yMax]) / $dbu)}]
}
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $strip_bottom $die_height]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" \
  [expr {$centre - $north_span / 2}] [expr {$centre + $north_span / 2}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Keep every other port's edge, layer, shape and order from release 2.1, which are release 1.2's. The west
# pins keep their distance to the north edge, so they stay beside the strip, and the north pins their
# distance to the centre, around the clock. The pin placer orders them by the netlist, which a new synthesis
# changes.
if {[info exists release_pins]} {
  source $::env(FLOW_DIR)/frozen_pins.tcl
  lassign [place_release_pins $release_pins $placed {west {low high} north {centre high}}] count added pushed
  puts "pins: $count ports in release 2.1's order, [llength $added] new ([join $added { }]), $pushed moved aside"
}

source $::env(FLOW_DIR)/save_stage.tcl
