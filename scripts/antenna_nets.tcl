# Nets and diodes behind antenna markers

# Each marker is a gate that the stricter deck showed with the top's diodes taken out. A marker at the top
# lies in a cell whose input nets are looked up here. A marker inside a partition copy lies behind one of the
# copy's input pins, and the top net on the nearest of them is taken.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master $::env(DIODE_MASTER)

# Diodes on a net
proc net_diodes {net master} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      lappend diodes [[$iterm getInst] getName]
    }
  }
  return $diodes
}

# Read the markers
set markers {}
set file [open $::env(MARKERS)]
while {[gets $file line] >= 0} {
  if {[llength $line] >= 2} {
    lappend markers [list [expr {round([lindex $line 0] * $dbu)}] [expr {round([lindex $line 1] * $dbu)}]]
  }
}
close $file

# Find the net of each marker
set shown {}
foreach marker $markers {
  lassign $marker x y
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      # Take the copy's input pin nearest the marker
      set best ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        set found [list [$best getNet]]
        puts [format "marker (%.2f, %.2f): %s pin %s, net %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [$inst getName] [[$best getMTerm] getName] [[$best getNet] getName]]
      }
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [net_diodes [$iterm getNet] $diode_master]] > 0} {
          lappend found [$iterm getNet]
        }
      }
      puts [format "marker (%.2f, %.2f): %s %s, input nets with a diode: %s" [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getName] [$master getName] [lmap net $found {$net getName}]]
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    puts [format "marker (%.2f, %.2f): no net with a diode found" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach net $found {
    dict set shown [$net getName] [net_diodes $net $diode_master]
  }
}

# Count the diodes that protect a net shown
set all 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_master} {
    incr all
  }
}
set protecting 0
dict for {net diodes} $shown {
  incr protecting [llength $diodes]
}
puts "antenna nets: [dict size $shown] nets shown without the diodes, $protecting of $all diodes on them"
