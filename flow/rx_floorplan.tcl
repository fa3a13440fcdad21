# Receiver partition floorplan

source $::env(SETTINGS)

# Read the kit and the netlist
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design prd_rx
read_sdc $::env(SDC)
source $::env(KIT_RC)
source $::env(FLOW_DIR)/via_rc.tcl
set_dont_use $::env(KIT_DONT_USE)

# Sum the synthesized cells and macros, which size the outline. The scan swap after the floorplan puts a
# larger twin in the place of each flop, so the area with the twins is reported beside.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_masters [$master getName]]} {
    set twin [$db findMaster [dict get $scan_masters [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, cells with scan flops %.0f um2" \
  $cell_area $macro_area $scan_area]

# Size the outline on the partition grid, with the core rows set at RTL freeze
set width [expr {$grid_x * $outline_steps_x}]
set core_width [expr {$width - 2 * $core_margin_x}]
set core_height [expr {$grid_y * $core_rows}]
set height [expr {$core_height + 2 * $core_margin_y}]
set needed [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $grid_y - 1e-9))}]
set core [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
puts [format "floorplan: outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%, %.1f%% after the scan swap" \
  $width $height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]
puts "floorplan: $core_rows core rows, $needed needed at [expr {round(100 * $utilization)}]%"

# Make the tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master and instance path
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $ram_masters} {
    lappend found $inst
  }
}
set placed {}
foreach {role pattern orient share} $macro_plan {
  set matches {}
  foreach inst $found {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $role matches [llength $matches] macros by $pattern"
  }
  dict set placed $role [list [lindex $matches 0] $orient $share]
}
if {[dict size $placed] != [llength $found]} {
  error "floorplan: [llength $found] macros of $ram_masters, [dict size $placed] placed by the plan"
}

# Stack the macros against the east edge, each above its band
set stack 0.0
foreach inst $found {
  set stack [expr {$stack + double([[$inst getMaster] getHeight]) / $dbu}]
}
set free [expr {$core_height - $stack}]
set y $core_margin_y
foreach {role entry} $placed {
  lassign $entry inst orient share
  set ram [$inst getMaster]
  set ram_width [expr {double([$ram getWidth]) / $dbu}]
  set ram_height [expr {double([$ram getHeight]) / $dbu}]
  set x [expr {$width - $core_margin_x - $ram_width}]
  set y [expr {$y + $share * $free}]
  set y [expr {$grid_y * round($y / $grid_y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.2f %.2f %s" $role [$inst getName] $x $y $orient]

  # Keep cells sparse in front of the pin edge
  if {$orient eq "MX"} {
    set edge [expr {$y + $ram_height + $macro_halo}]
    create_blockage -region [list [expr {$x - $macro_halo}] $edge [lindex $core 2] [expr {$edge + $pin_edge_depth}]] \
      -max_density $pin_edge_density
  } else {
    set edge [expr {$y - $macro_halo}]
    create_blockage -region [list [expr {$x - $macro_halo}] [expr {$edge - $pin_edge_depth}] [lindex $core 2] $edge] \
      -max_density $pin_edge_density
  }
  set y [expr {$y + $ram_height}]
}
puts [format "floorplan: control band %.2f um" [expr {$core_margin_y + $core_height - $y}]]

# Keep wires out of the strip between the macros and the east edge. Its few tracks look like a short way
# from one band to the next, but nets there end up in single file beside the macros' supply pins.
set die [$block getDieArea]
foreach layer $track_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round([lindex $core 2] * $dbu)}] [$die yMin] [$die xMax] [$die yMax]
}

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Save the stage
source $::env(FLOW_DIR)/save_stage.tcl
