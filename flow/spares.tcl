# Spare cell groups

# Lay down spare groups among the flops that match each site's patterns, each input tied low. A span site
# gets two groups, halfway from the mean to its westmost and to its eastmost flop.
proc add_spare_groups {prefix cells sites span_sites sets tie fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [split $tie /] tie_name tie_pin
  set tie_master [[ord::get_db] findMaster $tie_name]
  if {$tie_master eq "NULL"} {
    error "spares: no tie cell $tie_name"
  }

  # List the flops and clock gates with their places, and the macros' outlines
  set flops {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend flops [list [$inst getName] {*}[$inst getLocation]]
    }
  }

  # Find each group's point from the flops of its patterns
  set requests {}
  foreach {site patterns} $sites {
    lappend requests $site $patterns mean
  }
  foreach {site patterns} $span_sites {
    lappend requests $site $patterns span
  }
  set groups {}
  foreach {site patterns kind} $requests {
    set places {}
    foreach flop $flops {
      lassign $flop name x y
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend places [list $x $y]
          break
        }
      }
    }
    if {[llength $places] == 0} {
      error "spares: no flop matches $patterns for the group $site"
    }
    set xs [lmap place $places {lindex $place 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    if {$kind eq "mean"} {
      set points [list [list $site $x $y]]
    } else {
      set points [list [list ${site}_west [expr {($x + [tcl::mathfunc::min {*}$xs]) / 2}] $y] \
        [list ${site}_east [expr {($x + [tcl::mathfunc::max {*}$xs]) / 2}] $y]]
    }

    # Move a point that falls on a macro to the nearest of its flops. Flops on both sides of a macro put
    # their mean on it, and legalization then splits the group across the macro.
    foreach point $points {
      lassign $point name x y
      foreach macro $macros {
        lassign $macro macro_name x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set nearest ""
        foreach place $places {
          lassign $place flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set moved [list $flop_x $flop_y]
          }
        }
        puts [format "spares: %s falls on %s, moved %.1f um to the nearest of its flops" \
          $name $macro_name [expr {double($nearest) / $dbu}]]
        lassign $moved x y
        break
      }
      lappend groups [list $name $x $y [llength $places]]
    }
  }

  # Create each group's cells and its tie cells
  set count 0
  set kept {}
  foreach group $groups {
    lassign $group site x y matched
    set copies [expr {[dict exists $sets $site] ? [dict get $sets $site] : 1}]
    set loads {}
    set index 0
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach {kind master_name} $cells {
        incr index
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no cell $master_name"
        }
        set name "${prefix}${site}_${kind}_$index"
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
          error "spares: $name exists already"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst findITerm CLK] eq "NULL"} {
          lappend kept $inst
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
          }
        }
        incr count
      }
    }

    # Tie the inputs low, at most $fanout to a tie cell
    set ties 0
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      incr ties
      set tie_inst [odb::dbInst_create $block $tie_master "${prefix}${site}_tie_$ties"]
      $tie_inst setLocation $x $y
      $tie_inst setPlacementStatus PLACED
      lappend kept $tie_inst
      set net [odb::dbNet_create $block "${prefix}${site}_tie_net_$ties"]
      [$tie_inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr count
    }
    puts [format "spares: %s at (%.1f, %.1f) um from %d flops, %d cells with %d inputs on %d tie cells" \
      $site [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $matched [expr {$index + $ties}] \
      [llength $loads] $ties]
  }

  # Connect the supplies of the new cells
  global_connect

  # Keep repair off the gates and ties. This comes last because the database refuses to connect a pin of a
  # dont_touch cell. Flops stay free, since the clock tree builder stops at a dont_touch flop, and no later
  # step sizes or removes them because they drive nothing.
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "spares: $count cells in [llength $groups] groups"
}
