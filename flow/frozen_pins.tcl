# Pins of an earlier release

# Put every signal port where the routed DEF at path has it, with its layer and shape, and count the ports
# in names that the placement before put elsewhere
proc place_frozen_pins {path names} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*\+ PORT\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)}
  set moved 0
  set count 0
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $text] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "pins: port $name of $path is not in the netlist"
    }
    set box [$port getBBox]
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $dbu}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]
    if {$name in $names && (abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x) > 0.001 ||
                            abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y) > 0.001)} {
      incr moved
    }
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    incr count
  }
  set ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$count != $ports} {
    error "pins: $count ports in $path, $ports in the netlist"
  }
  return [list $count $moved]
}
