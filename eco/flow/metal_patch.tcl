# Spare cells joined to the change

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(METAL_EDITS)
set block [ord::get_db_block]

# Create the change's own nets
foreach name $metal_new_nets {
  odb::dbNet_create $block $name
}

# Free the spares for the edit; they stay untouchable for any later step
foreach name $metal_spares {
  [$block findInst $name] setDoNotTouch 0
}

# Move each pin to its net; a spare's input leaves its tie net here
foreach connection $metal_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "metal: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect $net
}
foreach name $metal_spares {
  [$block findInst $name] setDoNotTouch 1
}
puts "metal: [llength $metal_connections] pins joined to [llength $metal_new_nets] new nets and their old ones"

# Clear the wires of every net whose pins changed, for the router
foreach name $metal_rerouted_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: wires of [llength $metal_rerouted_nets] nets cleared"

source $::env(FLOW_DIR)/save_stage.tcl
