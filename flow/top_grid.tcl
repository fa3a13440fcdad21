# Top level power grid

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Route signals on the top's layers
set_routing_layers -signal $signal_layers

# Connect the cells', the log's and the partitions' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the TopMetal1 supply pins of the first partition
set rx [$block findInst [lindex $partition_names 0]]
set rx_x [lindex [$rx getLocation] 0]
set stripes {}
foreach net {VDD VSS} {
  set edges {}
  foreach mpin [[[$rx getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend edges [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  if {[llength $edges] < 2} {
    error "grid: [$rx getName] has [llength $edges] TopMetal1 stripes on $net"
  }
  foreach edge [lsort -unique -integer -index 0 $edges] {
    lappend stripes [list $net {*}$edge]
  }
}

# Continue every partition stripe over the die on the partition pitch, so each copy's stripes run on through
# the strip whether or not the partition pitch holds a whole number of stripe pairs
set pitch [expr {[lindex [[$block findInst [lindex $partition_names 1]] getLocation] 0] - $rx_x}]
set index 0
foreach name $partition_names {
  if {[lindex [[$block findInst $name] getLocation] 0] != $rx_x + $index * $pitch} {
    error "grid: $name is off the partition pitch of [expr {double($pitch) / $dbu}] um"
  }
  incr index
}
puts [format "grid: %d TopMetal1 stripes of each partition repeated every %.2f um" [llength $stripes] \
  [expr {double($pitch) / $dbu}]]

# Rails and the TopMetal1 stripes, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach stripe $stripes {
  lassign $stripe net low high
  set width [expr {double($high - $low) / $dbu}]
  set offset [expr {fmod($rx_x + ($low + $high) / 2.0, $pitch) / $dbu}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch [expr {double($pitch) / $dbu}] -offset $offset \
    -nets $net
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the log's Metal4 supply pins, joined to the stripes
define_pdn_grid -macro -name log -cells $log_master -voltage_domains CORE -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid log -layer Metal5 -width $log_strap_width -pitch $log_strap_pitch -offset $log_strap_offset \
  -spacing [expr {$log_strap_pitch / 2 - $log_strap_width}]
add_pdn_connect -grid log -layers {Metal4 Metal5}
add_pdn_connect -grid log -layers {Metal5 TopMetal1}

# Build the grid
pdngen

# Run every stripe of the partition pitch over the die's full height, across the channels, the margins and the
# partitions' own stripes, which it overlaps and so joins. The grid generator stops its stripes short of the
# partitions' edges, and ends those at the north and south edges 0.22 um outside the die, so its pieces there
# are removed. It also adds a short stripe for the rows between the log and the keep-out, which no stripe of
# the pitch reaches, and that piece stays as it is.
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set die_top [[$block getDieArea] yMax]
foreach net {VDD VSS} {
  set phases {}
  foreach stripe $stripes {
    lassign $stripe stripe_net low high
    if {$stripe_net eq $net} {
      lappend phases [expr {($rx_x + ($low + $high) / 2) % $pitch}]
    }
  }
  set spans {}
  set outside 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
      if {(([$box xMin] + [$box xMax]) / 2) % $pitch ni $phases} continue
      dict set spans [$box xMin] [$box xMax]
      if {[$box yMin] < 0 || [$box yMax] > $die_top} {
        odb::dbSBox_destroy $box
        incr outside
      }
    }
  }
  puts "grid: $outside $net stripe pieces past the die's edge removed"
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  dict for {low high} $spans {
    odb::dbSBox_create $wire $tech_layer $low 0 $high $die_top STRIPE
  }

  # Make the full-height stripes the supply pins, in place of the generator's pieces
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict for {low high} $spans {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer $low 0 $high $die_top
    $bpin setPlacementStatus FIRM
  }
  dict set centres $net [lmap low [lsort -integer [dict keys $spans]] {
    expr {($low + [dict get $spans $low]) / 2.0 / $dbu}
  }]
  puts "grid: [dict size $spans] $net stripes over the full height"
}

# Write sign-off's supply sources, where the chip's TopMetal2 straps cross the stripes
set sources [open $::env(STAGE_OUT).sources.toml w]
foreach net {VDD VSS} {
  set points {}
  for {set y [dict get $strap_offset $net]} {$y < $die_top / double($dbu)} {set y [expr {$y + $strap_pitch}]} {
    foreach x [dict get $centres $net] {
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "grid: [llength $points] $net sources at the straps' crossings"
}
close $sources

# Check that each net is in one piece
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save_stage.tcl
