# Top level floorplan

source $::env(SETTINGS)

# Read the kit, the partition's abstract and the netlist
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design prd_top
read_sdc $::env(SDC)
source $::env(KIT_RC)
source $::env(FLOW_DIR)/via_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the top's own cells and macros, and find the partitions and the log. Each flop counts at the size of
# its scan twin, which the scan swap puts in its place after the floorplan.
set cell_area 0.0
set macro_area 0.0
set partitions {}
set logs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_masters [$master getName]]} {
    set master [$db findMaster [dict get $scan_masters [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $partition_master} {
    dict set partitions [$inst getName] $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $log_master} {
      lappend logs $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[lsort [dict keys $partitions]] ne [lsort $partition_names]} {
  error "floorplan: instances of $partition_master are [dict keys $partitions], not $partition_names"
}
if {[llength $logs] != 1} {
  error "floorplan: [llength $logs] instances of $log_master"
}
set log [lindex $logs 0]
puts [format "floorplan: top cells %.0f um2, top macros %.0f um2" $cell_area $macro_area]

# Take the partition outline from its abstract and hold it to the grid
set rx [$db findMaster $partition_master]
set rx_width [expr {double([$rx getWidth]) / $dbu}]
set rx_height [expr {double([$rx getHeight]) / $dbu}]
foreach {size step axis} [list $rx_width $grid_x x $rx_height $grid_y y] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "floorplan: partition $axis size $size um is not a multiple of $step um"
  }
}
puts [format "floorplan: partition %.2f x %.2f um" $rx_width $rx_height]

# Size the die: the row of partitions sets the width, and the strip holds the top's cells and the log
set count [llength $partition_names]
set die_width [expr {2 * $margin_side + $count * $rx_width + ($count - 1) * $channel}]
set log_master_ref [$log getMaster]
set log_width [expr {double([$log_master_ref getWidth]) / $dbu}]
set log_height [expr {double([$log_master_ref getHeight]) / $dbu}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set area_rows [expr {int(ceil((($cell_area + $macro_area) / $utilization + $keepout_area) / $die_width / $grid_y))}]
set log_rows [expr {int(ceil(($log_band + $log_height) / $grid_y))}]
set strip_rows [expr {max($area_rows, $log_rows)}]
set strip_bottom [expr {$margin_south + $rx_height}]
set strip_height [expr {$strip_rows * $grid_y}]
set die_height [expr {$strip_bottom + $strip_height}]
set die_width [format %.2f $die_width]
set die_height [format %.2f $die_height]
puts [format "floorplan: strip %d rows (%d for the area, %d for the log), %.2f um" \
  $strip_rows $area_rows $log_rows $strip_height]
puts [format "floorplan: die %s x %s um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site

# Make the tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch -y_offset $top_track_offset \
  -y_pitch $top_track_pitch
make_tracks TopMetal2

# Place the partitions in a row along the south edge
set index 0
foreach name $partition_names {
  set x [expr {$margin_side + $index * ($rx_width + $channel)}]
  place_macro -macro_name $name -location [list $x $margin_south] -orientation $partition_orient -exact
  [dict get $partitions $name] setPlacementStatus LOCKED
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $margin_south $partition_orient]
  incr index
}

# Find the span of a partition's pins on one edge
proc pin_span {inst edge patterns} {
  set box [$inst getBBox]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set matched [expr {![llength $patterns]}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set pin [$iterm getBBox]
    if {$edge eq "north" && [$pin yMax] != [$box yMax]} continue
    if {$edge eq "south" && [$pin yMin] != [$box yMin]} continue
    lappend low [$pin xMin]
    lappend high [$pin xMax]
  }
  if {![llength $low]} {
    error "floorplan: [$inst getName] has no pin on its $edge edge"
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# Put the log at the east end of the strip, one halo west of the keep-out and against the north edge, pins
# facing south into the band. A strip that the area makes taller than the log needs gives the band the rest.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set log_east [expr {($die_width - $keepout_size - $log_halo) * $dbu}]
set log_x [expr {int(floor(($log_east - $log_width * $dbu) / $site_width)) * $site_width}]
set log_x [expr {double($log_x) / $dbu}]
set log_y [expr {round(($die_height - $log_height) * $dbu) / double($dbu)}]
if {$log_y < $strip_bottom + $log_band} {
  set log_y [expr {$strip_bottom + $log_band}]
}
if {$log_x < $margin_side} {
  error [format "floorplan: the log of %.2f um does not fit west of the keep-out" $log_width]
}
place_macro -macro_name [$log getName] -location [list $log_x $log_y] -orientation $log_orient -exact
$log setPlacementStatus LOCKED
set keepout_clear [expr {$die_width - $keepout_size - $log_x - $log_width}]
set below {}
foreach name $partition_names {
  lassign [pin_span [dict get $partitions $name] north {}] low high
  if {$high > $log_x * $dbu && $low < ($log_x + $log_width) * $dbu} {
    lappend below $name
  }
}
puts [format "floorplan: log %s at %.2f %.2f %s, %.2f um clear of the keep-out, band %.2f um, over the pins of %s" \
  [$log getName] $log_x $log_y $log_orient $keepout_clear [expr {$log_y - $strip_bottom}] [join $below { }]]

# Keep the strip's rows clear of the log and the keep-out, and the south margin's row only under each
# partition's sample pins
set sample_spans {}
foreach name $partition_names {
  lassign [pin_span [dict get $partitions $name] south $sample_pins] low high
  set margin [expr {round($sample_row_margin * $dbu)}]
  lappend sample_spans [expr {$low - $margin}] [expr {$high + $margin}]
}
set halo [expr {round($log_halo * $dbu)}]
set log_box [$log getBBox]
set holes [list [expr {[$log_box xMin] - $halo}] [expr {[$log_box yMin] - $halo}] \
  [expr {[$log_box xMax] + $halo}] [expr {[$log_box yMax] + $halo}]]
set keepout_x [expr {round(($die_width - $keepout_size) * $dbu)}]
set keepout_y [expr {round(($die_height - $keepout_size) * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
lappend holes $keepout_x $keepout_y $die_right $die_top
set clearance [expr {round($row_clearance * $dbu)}]
set strip_low [expr {round($strip_bottom * $dbu) + $clearance}]
set strip_high [expr {$die_top - $clearance}]
set south_high [expr {round($margin_south * $dbu) - $clearance}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces {}
  if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high} {
    set low [$box xMin]
    foreach {x0 y0 x1 y1} $holes {
      if {[$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend pieces $low $x0
        set low $x1
      }
    }
    lappend pieces $low [$box xMax]
  } elseif {[$box yMin] >= $clearance && [$box yMax] <= $south_high} {
    set pieces $sample_spans
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach {low high} $pieces {
    set low [expr {int(ceil(double($low) / $site_width)) * $site_width}]
    set sites [expr {($high - $low) / $site_width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$part $row_site $low $y $orient HORIZONTAL $sites $site_width
    incr part
    incr kept
  }
}
puts "floorplan: $kept rows kept"

# Block the keep-out for cells and for wires below TopMetal1
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
set tech [$db getTech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y $die_right $die_top
}
puts "floorplan: keep-out [join $keepout { }] on $keepout_layers"

# Report the strip's utilization over its placeable area, which leaves out the keep-out
set placeable [expr {$die_width * $strip_height - $keepout_area}]
puts [format "floorplan: strip placeable %.0f um2, utilization %.1f%%" \
  $placeable [expr {100.0 * ($cell_area + $macro_area) / $placeable}]]

# Save the stage
source $::env(FLOW_DIR)/save_stage.tcl
