# Shared tie cells

# Regroup the loads of every tie cell kind so that one tie cell drives up to $fanout pins that all lie
# within $span microns of the group's first pin. Loads are taken along rows of $span height, west to east,
# which follows the pin edge of a macro. Each group keeps the tie cell nearest its centre, so no cell moves,
# and the shared nets are marked dont_touch because later design repair would otherwise split them again.
proc share_ties {tie_ports fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set span_dbu [expr {round($span * $dbu)}]

  set added 0
  foreach tie_port $tie_ports {
    lassign [split $tie_port /] master output
    set master_cell [[ord::get_db] findMaster $master]

    # Collect the loads of this tie kind with their tie cells
    set loads {}
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        lappend ties $inst
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          lassign [$load getAvgXY] found x y
          lappend loads [list $load $x $y [expr {$y / $span_dbu}]]
        }
      }
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 3 $loads]

    # Cut the sorted loads into groups
    set groups {}
    set group {}
    foreach load $loads {
      lassign $load iterm x y
      if {[llength $group] > 0} {
        lassign [lindex $group 0] first_iterm first_x first_y
        set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
        if {[llength $group] >= $fanout || $distance > $span_dbu} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $load
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }

    # Drive each group from the tie cell nearest its centre
    set longest 0
    set used {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best ""
      set best_distance 0
      foreach load $group {
        set net [[lindex $load 0] getNet]
        if {[dict exists $used $net]} continue
        set driver [$net getFirstOutput]
        lassign [[$driver getInst] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $centre_x) + abs($tie_y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_x $tie_x
          set best_y $tie_y
        }
      }

      # Add a tie cell at the centre where every tie cell of the group already drives an earlier group
      if {$best eq ""} {
        set name "share_tie_[incr added]"
        set inst [odb::dbInst_create $block $master_cell $name]
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
        set best [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $output] connect $best
        lappend ties $inst
        set best_x $centre_x
        set best_y $centre_y
      }
      dict set used $best 1

      # Bring a tie cell that global placement left far from its group to the centre
      if {abs($best_x - $centre_x) + abs($best_y - $centre_y) > $span_dbu} {
        set inst [[$best getFirstOutput] getInst]
        $inst setLocation $centre_x $centre_y
        set best_x $centre_x
        set best_y $centre_y
      }
      foreach load $group {
        lassign $load iterm x y
        set longest [expr {max($longest, abs($x - $best_x) + abs($y - $best_y))}]
        if {[$iterm getNet] ne $best} {
          $iterm disconnect
          $iterm connect $best
        }
      }
    }
    foreach net [dict keys $used] {
      $net setDoNotTouch 1
    }

    # Remove the tie cells left without a load
    set removed 0
    foreach inst $ties {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          break
        }
      }
    }
    set kept [expr {[llength $ties] - $removed}]
    puts [format "ties: %s drives %d pins from %d cells, %d removed, longest load %.1f um" \
      $master [llength $loads] $kept $removed [expr {double($longest) / $dbu}]]
  }

  # Connect the supplies of added tie cells
  if {$added > 0} {
    global_connect
  }
}
