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
  dict set stripes $net [lsort -unique -integer -index 0 $edges]
}

# Continue them across the die on their own pitch, VDD first, with offsets counted to the centre line
lassign [lindex [dict get $stripes VDD] 0] vdd_low vdd_high
set pitch [expr {[lindex [dict get $stripes VDD] 1 0] - $vdd_low}]
set width [expr {$vdd_high - $vdd_low}]
set vss_low [lindex [dict get $stripes VSS] 0 0]
set spacing [expr {($vss_low - $vdd_low) % $pitch - $width}]
set centre [expr {$vdd_low + $width / 2.0}]
set offset [expr {fmod($rx_x + $centre, $pitch)}]
foreach name $partition_names {
  set x [lindex [[$block findInst $name] getLocation] 0]
  if {fmod($x + $centre, $pitch) != $offset} {
    error "grid: the stripes of $name are off the pitch of [expr {double($pitch) / $dbu}] um"
  }
}
set pitch [expr {double($pitch) / $dbu}]
set width [expr {double($width) / $dbu}]
set spacing [expr {double($spacing) / $dbu}]
set centre [expr {$centre / $dbu}]
set offset [expr {$offset / $dbu}]
puts [format "grid: TopMetal1 stripes %.2f um wide, VSS %.2f um after VDD, every %.2f um from %.2f um" \
  $width [expr {$spacing + $width}] $pitch $offset]

# Rails and the die-wide TopMetal1 stripes, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -spacing $spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the log's Metal4 supply pins, joined to the stripes
define_pdn_grid -macro -name log -cells $log_master -voltage_domains CORE -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid log -layer Metal5 -width $log_strap_width -pitch $log_strap_pitch -offset $log_strap_offset \
  -spacing [expr {$log_strap_pitch / 2 - $log_strap_width}]
add_pdn_connect -grid log -layers {Metal4 Metal5}
add_pdn_connect -grid log -layers {Metal5 TopMetal1}

# Build the grid
pdngen

# Run every stripe over the die's full height, across the channels, the margins and the partitions' own stripes,
# which it overlaps and so joins. The grid generator stops its stripes short of the partitions' edges.
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set die_top [[$block getDieArea] yMax]
foreach net {VDD VSS} {
  set spans {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
      dict set spans [$box xMin] [$box xMax]
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  dict for {low high} $spans {
    odb::dbSBox_create $wire $tech_layer $low 0 $high $die_top STRIPE
  }
  puts "grid: [dict size $spans] $net stripes over the full height"
}

# Check that each net is in one piece
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save_stage.tcl
