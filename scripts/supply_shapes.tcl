# Supply shapes of a layout

# Read the layout
foreach lef $::env(SHAPES_LEFS) {
  read_lef $lef
}
read_def $::env(SHAPES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {values} {
  global dbu
  lmap value $values { format %.4f [expr {$value / $dbu}] }
}

set out [open $::env(SHAPES_OUT) w]
puts $out "kind\tnet\tlayer\tx0\ty0\tx1\ty1\tcuts"
set counts [dict create wire 0 via 0 pin 0]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  # Write wires, and each via as the span of its cuts on each cut layer
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $out [join [concat wire $name [[$sbox getTechLayer] getName] \
          [microns [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] 0] "\t"]
        dict incr counts wire
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set spans [dict create]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
          continue
        }
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
        set layer_name [$layer getName]
        if {[dict exists $spans $layer_name]} {
          lassign [dict get $spans $layer_name] count x0 y0 x1 y1
          set cut [list [expr {min($x0, [lindex $cut 0])}] [expr {min($y0, [lindex $cut 1])}] \
            [expr {max($x1, [lindex $cut 2])}] [expr {max($y1, [lindex $cut 3])}]]
        } else {
          set count 0
        }
        dict set spans $layer_name [concat [expr {$count + 1}] $cut]
      }
      dict for {layer_name span} $spans {
        puts $out [join [concat via $name $layer_name [microns [lrange $span 1 4]] [lindex $span 0]] "\t"]
        dict incr counts via
      }
    }
  }

  # Write the pins of the level and of its instances. The solver joins each cell to its rail at the centre of
  # the cell's own pin, which can lie beside the rail.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [concat pin $name [[$box getTechLayer] getName] \
          [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] 0] "\t"]
        dict incr counts pin
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out [join [concat pin $name [$layer getName] \
        [microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] 0] "\t"]
      dict incr counts pin
    }
  }
}
close $out
puts "shapes: [dict get $counts wire] wires, [dict get $counts via] via spans, [dict get $counts pin] pin shapes written to $::env(SHAPES_OUT)"
