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

# Put every port where release 1.2 has it, so that the top's sample ports stay under their pins and the
# abstract keeps its pins. The pin placer orders them by the netlist, which a new synthesis changes.
if {[info exists frozen_pins]} {
  source $::env(FLOW_DIR)/frozen_pins.tcl
  lassign [place_frozen_pins $frozen_pins {}] count moved
  puts "pins: $count ports at release 1.2's places"
}

source $::env(FLOW_DIR)/save_stage.tcl
