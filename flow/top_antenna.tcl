# Top level antenna diodes at the partitions

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set rows [$block getRows]

# Find the row nearest to a point, and its y
proc nearest_row_y {x y} {
  global rows
  set best {}
  set best_distance {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [$box yMin]
      set best_distance $distance
    }
  }
  return $best
}

# Put a diode on a net at a point, for detailed placement to legalize
proc add_diode {net x y} {
  global block diode
  set row_y [nearest_row_y $x $y]
  if {$row_y eq ""} {
    error "antenna: no row near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$net getName]"
  }
  set inst [odb::dbInst_create $block $diode antenna_[incr ::diode_count]]
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# The partition's abstract gives the gate area behind each input for every layer, and the diffusion behind
# each output only from the layer on which the partition's own wires join it. A partition output's driver
# therefore protects no top wire below that layer, so each top gate that a partition output drives gets a
# diode beside it. An input driven by a top cell is left to the router's repair, which judges it by its gate
# area: its driver protects it only on the layers that already join the two, and the top's Metal4 wire into
# u_rx3/scan_in[0] reached its driver through Metal5. Inputs driven by another partition keep a diode beside
# the pin.
set diode_count 0
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} continue
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
  }
}
puts "antenna: $inputs diodes at partition inputs, $loads at gates that the partitions drive"

# Join the diodes' supplies and legalize
global_connect
detailed_placement
check_placement

source $::env(FLOW_DIR)/save_stage.tcl
