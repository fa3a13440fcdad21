# Route of the changed nets, every other wire held

# The held wires become special wires, which the router keeps as they are and routes around, so only the
# changed nets are drawn. This session is read from the DEF and serves only to draw them.
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
source $::env(SETTINGS)
source $::env(METAL_SETTINGS)
source $::env(METAL_EDITS)
set block [ord::get_db_block]

# Hold every other net's wires
# Nets that an earlier round found in the way of a changed net are routed again too, where no wire of
# theirs lies on a held layer.
set changed [dict create]
foreach name $metal_rerouted_nets {
  dict set changed $name 1
}
set released {}
if {[file exists $::env(METAL_RELEASED)]} {
  set listing [open $::env(METAL_RELEASED)]
  set released [split [string trim [read $listing]]]
  close $listing
}
foreach name $released {
  dict set changed $name 1
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_nets {}
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    # Place each via by its origin, which lies where its own box puts it
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "metal: [llength $held_nets] nets held as special wires, [llength $released] released by earlier rounds"

# Route the changed nets on the layers that the change may draw
set_routing_layers -signal $metal_signal_layers
global_route -verbose
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $metal_signal_layers -] 0] -top_routing_layer [lindex [split $metal_signal_layers -] 1]

# List the held nets that the violations name, for the next round
set report [open $::env(STAGE_OUT).drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^violation type} $text]
set conflicts [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  if {![dict exists $changed $name] && [[$block findNet $name] getSigType] eq "SIGNAL"} {
    dict set conflicts $name 1
  }
}
set listing [open $::env(STAGE_OUT).conflicts w]
puts $listing [join [dict keys $conflicts] \n]
close $listing
puts "route: $markers violations left on the changed nets, [dict size $conflicts] held nets in the way"

# Drop the held wires again, so that the DEF carries the changed nets' wires alone
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(STAGE_OUT).def
puts "saved $::env(STAGE_OUT).def"
