# Scan chain stitching by location

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the net on a port, making one if it has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Find the net on a flop's output, making one if nothing reads it
proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

# Collect the scan flops of each clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}

foreach {clock ports} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set members [dict get $flops $clock]
  set chain_count [llength $ports]

  # Order the flops along a serpentine of horizontal strips from the north edge down
  set strip [expr {50.0 * $dbu}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {int(([lindex [[$block getDieArea] yMax]] - $y) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  # Cut the order into chains of nearly equal length
  set total [llength $ordered]
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $chain_count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    lassign [lindex $ports $k] scan_in scan_out

    # Run the chain towards its scan output, so the flop that drives the port is the nearer end
    set pin [lindex [[$block findBTerm $scan_out] getBPins] 0]
    if {$pin ne "" && [$pin getPlacementStatus] ne "NONE"} {
      set box [$pin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [[lindex $chain 0] getLocation] head_x head_y
      lassign [[lindex $chain end] getLocation] tail_x tail_y
      if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
        set chain [lreverse $chain]
      }
    }

    # End no chain on a synchronizer's first stage, which would put the scan output on a crossing. The
    # database escapes the brackets of generated names, so the patterns are matched against the name
    # without its backslashes.
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
      set name [string map {\\ {}} [[lindex $chain $i] getName]]
      set first_stage 0
      foreach pattern $scan_sync_first {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} break
    }
    if {$i != $last} {
      set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
    }

    # Link scan input, flops and scan output
    set previous [port_net $block $scan_in]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }

    # Hand the scan output from its tie cell to the last flop
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach pin [$tied getITerms] {
          if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach driver $drivers {
            odb::dbInst_destroy $driver
          }
          odb::dbNet_destroy $tied
        }
      }
    }
    $port connect $previous
    puts "scan stitch: chain $k on $clock, $scan_in to $scan_out, [llength $chain] flops"
  }
}

source $::env(FLOW_DIR)/save_stage.tcl
