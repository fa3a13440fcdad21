# Pins of an earlier release

# Put every signal port that the routed DEF at path has, with its layer, shape and order along its edge, and
# move each edge's pins with the outline. anchors gives for each edge the corner or centre of the die that
# its pins keep their distance to, in x and then in y (low, centre or high). Ports in skip are placed by the
# caller. A port that the DEF lacks goes beside the highest bit of its bus, and the pins beyond it on that
# edge step aside one pitch each until a gap takes them.
proc place_release_pins {path skip anchors} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set file [open $path]
  set text [read $file]
  close $file

  # Read the earlier die and the pins
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> old_x0 old_y0 old_x1 old_y1]} {
    error "pins: no die area in $path"
  }
  set die [$block getDieArea]
  set old [dict create low [list $old_x0 $old_y0] centre [list [expr {($old_x0 + $old_x1) / 2.0}] \
    [expr {($old_y0 + $old_y1) / 2.0}]] high [list $old_x1 $old_y1]]
  set new [dict create low [list [$die xMin] [$die yMin]] centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] \
    [expr {([$die yMin] + [$die yMax]) / 2.0}]] high [list [$die xMax] [$die yMax]]]
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*\+ PORT\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)}
  set pins {}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $text] {
    if {$name in $skip} continue
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: port $name of $path is not in the netlist"
    }
    if {$y == $old_y1 - $y2} {
      set edge north
    } elseif {$y == $old_y0 - $y1} {
      set edge south
    } elseif {$x == $old_x0 - $x1} {
      set edge west
    } else {
      set edge east
    }
    lassign [dict get $anchors $edge] anchor_x anchor_y
    set x [expr {$x + ($x1 + $x2) / 2}]
    set y [expr {$y + ($y1 + $y2) / 2}]
    set x [expr {int(round($x - [lindex [dict get $old $anchor_x] 0] + [lindex [dict get $new $anchor_x] 0]))}]
    set y [expr {int(round($y - [lindex [dict get $old $anchor_y] 1] + [lindex [dict get $new $anchor_y] 1]))}]
    dict set pins $name [list $edge $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x $y]
  }

  # Put each new port beside the highest bit of its bus and push its neighbours along the edge
  set added {}
  set pushed 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in $skip || [dict exists $pins $name]} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      error "pins: port $name is not in $path and belongs to no bus there"
    }
    set siblings {}
    dict for {other entry} $pins {
      if {[regexp {^(.*)\[(\d+)\]$} $other -> other_bus other_bit] && $other_bus eq $bus} {
        lappend siblings [list $other_bit $other]
      }
    }
    if {![llength $siblings]} {
      error "pins: port $name is not in $path and no bit of $bus is"
    }
    set siblings [lsort -integer -index 0 $siblings]
    lassign [dict get $pins [lindex $siblings end 1]] edge layer size_x size_y x y
    set axis [expr {$edge in {north south} ? 4 : 5}]
    set first [lindex [dict get $pins [lindex $siblings 0 1]] $axis]
    set last [lindex [dict get $pins [lindex $siblings end 1]] $axis]
    set direction [expr {$last < $first ? -1 : 1}]

    # The pitch is the least spacing of the pins on that edge
    set places {}
    dict for {other entry} $pins {
      if {[lindex $entry 0] eq $edge} {
        dict set places [lindex $entry $axis] $other
      }
    }
    set steps [lsort -integer -unique [dict keys $places]]
    set pitch {}
    foreach low [lrange $steps 0 end-1] high [lrange $steps 1 end] {
      if {$pitch eq "" || $high - $low < $pitch} {
        set pitch [expr {$high - $low}]
      }
    }
    set entry [list $edge $layer $size_x $size_y $x $y]
    set slot [expr {$last + $direction * $pitch}]
    set moving $name
    while {1} {
      lset entry $axis $slot
      dict set pins $moving $entry
      if {![dict exists $places $slot]} break
      set moving [dict get $places $slot]
      set entry [dict get $pins $moving]
      set slot [expr {$slot + $direction * $pitch}]
      incr pushed
    }
    lappend added $name
  }

  # Place them, inside the die
  dict for {name entry} $pins {
    lassign $entry edge layer size_x size_y x y
    if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
      error "pins: $name of the $edge edge falls outside the die"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($size_x) / $dbu}] [expr {double($size_y) / $dbu}]]
  }
  return [list [expr {[dict size $pins] - [llength $added]}] $added $pushed]
}
