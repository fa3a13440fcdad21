# Receiver partition pins

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Sort the ports by edge from their names
set block [ord::get_db_block]
set south {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set edge north
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  lappend $edge $name
}
puts "pins: [llength $north] north, [llength $south] south"

# Keep both groups over the logic column at the west end
lassign $pin_span begin end
set_io_pin_constraint -pin_names $north -region top:$begin-$end
set_io_pin_constraint -pin_names $south -region bottom:$begin-$end
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Keep every port's edge, layer, shape and order from release 2.1, which are release 1.2's, with the north
# pins following the north edge. The pin placer orders them by the netlist, which a new synthesis changes.
if {[info exists release_pins]} {
  source $::env(FLOW_DIR)/frozen_pins.tcl
  lassign [place_release_pins $release_pins {} {north {low high} south {low low}}] count added pushed
  puts "pins: $count ports in release 2.1's order, [llength $added] new ([join $added { }]), $pushed moved aside"
}

source $::env(FLOW_DIR)/save_stage.tcl
