# Keep-out in the top's abstract

# The abstract obstructs every layer over the whole outline. Cut the keep-out square at the northeast corner out
# of the obstructions on the layers that it keeps free and the cuts between them, so that the chip can reach the
# process monitor there below TopMetal1, as the layout allows.
source $::env(SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]

# Find the cut layers between two of the free layers
set free $keepout_layers
set layers [[[ord::get_db] getTech] getLayers]
for {set index 1} {$index < [llength $layers] - 1} {incr index} {
  set below [[lindex $layers [expr {$index - 1}]] getName]
  set above [[lindex $layers [expr {$index + 1}]] getName]
  if {[[lindex $layers $index] getType] eq "CUT" && $below in $keepout_layers && $above in $keepout_layers} {
    lappend free [[lindex $layers $index] getName]
  }
}

# Read the abstract
set lef $::env(VIEW_LEF)
set file [open $lef]
set lines [split [read -nonewline $file] \n]
close $file

# Split each obstruction on a free layer around the square, which runs on past the outline to the edge of the
# obstruction, since the abstract draws it a little outside the die
set edited {}
set split 0
set layer ""
set inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$inside && $layer in $free && [regexp {^\s*POLYGON\s} $line]} {
    error "views: the abstract has a polygon on $layer, which the keep-out edit does not split"
  } elseif {$inside && $layer in $free
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
            && $x1 > $keepout_x && $y1 > $keepout_y} {
    set pieces {}
    if {$x0 < $keepout_x} {
      lappend pieces [list $x0 $y0 $keepout_x $y1]
    }
    if {$y0 < $keepout_y} {
      lappend pieces [list [expr {max($x0, $keepout_x)}] $y0 $x1 $keepout_y]
    }
    foreach piece $pieces {
      lappend edited [format "%sRECT  %s ;" $indent [join [lmap value $piece {format %.3f $value}] " "]]
    }
    incr split
    continue
  }
  lappend edited $line
}

# Write the abstract back
set file [open $lef w]
puts $file [join $edited \n]
close $file
puts [format "views: keep-out %.2f %.2f %.2f %.2f free on %s, %d obstructions split" \
  $keepout_x $keepout_y $die_width $die_height [join $free " "] $split]
