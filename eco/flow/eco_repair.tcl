# Top level functional ECO: repair of the changed logic

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)
source $::env(ECO_SETTINGS)
source $::env(FLOW_DIR)/eco_nets.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set start_nets [net_snapshot $block]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Read the cells that the patch added
set added [dict create]
set listing [open $::env(ECO_CELLS)]
foreach line [split [read $listing] "\n"] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $listing

# Hold every old cell and every spare as it is, so the repair sizes and buffers only the new logic
set held {}
set pinned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] && ![string match "${spare_prefix}*" $name]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
  }
}
puts "repair: [llength $held] cells held, [llength $pinned] of them locked in place"

# Hold every net that the patch left alone too, so that no buffer lands on the old logic
set patched [dict create]
set listing [open $::env(ECO_NETS)]
foreach name [split [read $listing] "\n"] {
  if {$name ne ""} {
    dict set patched $name 1
  }
}
close $listing
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "repair: [llength $held_nets] nets held, [dict size $patched] changed by the patch"

# Time on the global routes of the changed nets and the old nets' own
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl

repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# Legalize what the repair added or resized, every other cell in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

lassign [clear_changed_wires $block $start_nets] changed cleared
global_route -end_incremental
puts "repair: $changed nets changed, $cleared of them had wires"
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl

# Put diodes on the changed nets whose wires collect too much charge for their gates
set start_nets [net_snapshot $block]
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $antenna_diode} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [clear_changed_wires $block $start_nets] changed cleared
global_route -end_incremental
puts "antenna: $changed nets changed, [check_antennas] nets over the limit"

# Free the old cells and nets again, all but the spares
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
