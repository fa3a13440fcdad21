# Top level functional ECO: netlist patch

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)
source $::env(ECO_SETTINGS)
source $::env(ECO_EDITS)
source $::env(FLOW_DIR)/eco_nets.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers

# Note every instance and net of the routed start, so that later steps tell the new from the old
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [net_snapshot $block]

# Take the fill out and open a session of incremental routing around the edits
remove_fillers
global_route -start_incremental

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc is_buffer {inst} {
  foreach pattern $::eco_tree_buffers {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK B_CLK}}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq [master_of $::antenna_diode]} continue
    lappend loads $iterm
  }
  return $loads
}

# The database keeps the brackets of register names escaped, as read from the netlist
proc db_name {name} {
  return [string map {"\\" "" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Make the new nets and cells
set nets [dict create]
proc new_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

set added {}
foreach entry $eco_instances {
  lassign $entry name master_name source
  if {[find_inst $name] ne "NULL"} {
    error "eco: instance $name exists"
  }
  lappend added [odb::dbInst_create $block [master_of $master_name] [db_name $name]]
}
puts "eco: [llength $added] cells created"

# Give each constant a tie cell of its own beside its load
set tie_count 0
proc tie_net {value} {
  global block tie_count eco_prefix eco_tie_low eco_tie_high added
  lassign [expr {$value ? $eco_tie_high : $eco_tie_low}] master pin
  incr tie_count
  set inst [odb::dbInst_create $block [master_of $master] "${eco_prefix}tie_$tie_count"]
  set net [odb::dbNet_create $block "${eco_prefix}tie_net_$tie_count"]
  [$inst findITerm $pin] connect $net
  lappend added $inst
  return $net
}

proc ref_net {ref} {
  global block
  lassign $ref kind name
  switch $kind {
    db {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: routed database has no net $name"
      }
      return $net
    }
    new {
      return [new_net $name]
    }
    tie {
      return [tie_net $name]
    }
  }
  error "eco: bad reference $ref"
}

# Wire the new cells
foreach entry $eco_connections {
  lassign $entry name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect [ref_net $ref]
}

# Move the changed inputs of kept registers, blocks and ports to their new cones
foreach entry $eco_moves {
  lassign $entry name pin ref
  set net [ref_net $ref]
  if {$name eq "<port>"} {
    # An output port's own buffer takes the new signal, or else the port itself
    set port [$block findBTerm $pin]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set iterm [[$driver getInst] findITerm A]
      $iterm disconnect
      $iterm connect $net
    } else {
      $port disconnect
      $port connect $net
    }
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: routed database has no pin $name/$pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [llength $eco_moves] pins moved to new cones"

# Take out the registers that the new RTL drops, joining their scan neighbours
proc scan_successors {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[$inst findITerm SCD] eq "NULL" && [llength [$inst getITerms]] <= 4} {
      set out [driver_of_inst $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_successors [$out getNet]]
      }
    }
  }
  return $found
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set removed {}
foreach name $eco_removed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: routed database has no register $name"
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    foreach iterm [scan_successors $q_net] {
      $iterm disconnect
      $iterm connect $scan_in
    }
    foreach port [$q_net getBTerms] {
      $port disconnect
      $port connect $scan_in
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] registers removed"

# Put each new cell at the mean place of what it connects to, old cells first, then the new ones in turn
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [$net getITerms]
    if {[llength $pins] > 40} continue
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
      lappend points [$neighbour getLocation]
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set box [$pin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

set pending $added
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
  set left {}
  foreach inst $pending {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}

# Pull each new cell to the mean of all its neighbours, new ones included, so that a chain of new gates
# between distant old pins spreads evenly along its path instead of bunching at the ends
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $added {
    set points [placed_neighbours $inst]
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
}

# Hang the new loads of existing signals on the nearest net of each buffer tree with room. Clock trees
# also pass inverters, and only nets of the root's polarity count.
proc is_inverter {inst} {
  foreach pattern $::eco_tree_inverters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {net {clock 0} {parity 0}} {
  set found {}
  if {$parity == 0} {
    lappend found $net
  }
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set step -1
    if {[is_buffer $inst]} {
      set step 0
    } elseif {$clock && [is_inverter $inst]} {
      set step 1
    }
    if {$step < 0} continue
    set out [driver_of_inst $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found {*}[tree_nets [$out getNet] $clock [expr {$parity ^ $step}]]
    }
  }
  return $found
}

proc is_tree_cell {inst clock} {
  return [expr {[is_buffer $inst] || ($clock && [is_inverter $inst])}]
}

proc leaf_choice {net inst clock} {
  global eco_max_fanout eco_clock_reach
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach candidate [tree_nets $net $clock] {
    set loads [signal_loads $candidate]
    set leaves 0
    set flops 0
    foreach iterm $loads {
      set load [$iterm getInst]
      if {![is_tree_cell $load $clock]} {
        incr leaves
      }
      if {[is_flop $load]} {
        incr flops
      }
    }
    if {$leaves == 0} continue
    if {[llength $loads] >= $eco_max_fanout} continue
    # A clock load joins only a leaf of flops and gates, never a macro's or a partition's early branch
    if {$clock && $flops != [llength $loads]} continue
    set driver [driver_of $candidate]
    if {$driver eq "NULL"} {
      set point [list $x $y]
    } else {
      set point [[$driver getInst] getLocation]
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    # A clock leaf farther than its reach would slow the new sink's clock edge past the slew limit
    if {$clock && $distance > $eco_clock_reach * [[ord::get_db_block] getDefUnits]} continue
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Open a new leaf beside the nearest full one, on the same parent net, when no leaf of a clock has room
set clock_leaves 0
proc new_clock_leaf {net inst} {
  global block eco_max_fanout eco_prefix clock_leaves
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach candidate [tree_nets $net 1] {
    set driver [driver_of $candidate]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst] 1]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [signal_loads $parent]] >= $eco_max_fanout} continue
    set flops 0
    foreach iterm [signal_loads $candidate] {
      if {[is_flop [$iterm getInst]]} {
        incr flops
      }
    }
    if {$flops == 0 || $flops != [llength [signal_loads $candidate]]} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    return NULL
  }
  incr clock_leaves
  set sibling [$best getInst]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "${eco_prefix}clock_leaf_$clock_leaves"]
  set leaf [odb::dbNet_create $block "${eco_prefix}clock_leaf_net_$clock_leaves"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  [$buffer findITerm [[[driver_of_inst $sibling] getMTerm] getName]] connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  puts "eco: clock leaf [$buffer getName] beside [$sibling getName] for [$inst getName]"
  return $leaf
}

set rehung 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    if {[string match "${eco_prefix}tie_net_*" [$net getName]]} continue
    set clock [is_clock_pin $iterm]
    set choice [leaf_choice $net $inst $clock]
    if {$choice eq "NULL" && $clock} {
      set choice [new_clock_leaf $net $inst]
      if {$choice eq "NULL"} {
        error "eco: no clock net with room near [$inst getName]"
      }
    }
    if {$choice eq "NULL"} continue
    if {$choice ne $net} {
      $iterm disconnect
      $iterm connect $choice
      incr rehung
    }
  }
}
puts "eco: $rehung new loads moved down their buffer trees"

# Make the new registers scan flops on the scan enable, each spliced in ahead of its nearest old neighbour
# on the same clock tree
proc tree_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst] 1]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set enable [[$block findBTerm $scan_enable_port] getNet]
foreach name $eco_new_flops {
  set inst [find_inst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set next NULL
  set next_distance 0
  foreach tree_net [tree_nets [tree_root $clock_net] 1] {
    foreach iterm [$tree_net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[$other findITerm SCD] eq "NULL" || ![dict exists $start_insts [$other getName]]} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$next eq "NULL" || $distance < $next_distance} {
        set next $other
        set next_distance $distance
      }
    }
  }
  if {$next eq "NULL"} {
    error "eco: no scan neighbour for $name on the tree of [$clock_net getName]"
  }
  set scan_pin [$next findITerm SCD]
  set scan_net [$scan_pin getNet]
  [$inst findITerm SCD] connect $scan_net
  $scan_pin disconnect
  $scan_pin connect [[$inst findITerm Q] getNet]
  set enable_iterm [$inst findITerm SCE]
  $enable_iterm connect $enable
  set choice [leaf_choice $enable $inst 0]
  if {$choice ne "NULL" && $choice ne $enable} {
    $enable_iterm disconnect
    $enable_iterm connect $choice
  }
  puts "eco: scan flop $name ahead of [$next getName]"
}

# Sweep the gates that no longer drive anything, and the diodes on their nets
proc sweepable {inst} {
  global start_insts spare_prefix
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [signal_loads $net]]} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set candidates {}
foreach inst [$block getInsts] {
  lappend candidates [$inst getName]
}
while {[llength $candidates]} {
  set next_round {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![sweepable $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        foreach pin [$net getITerms] {
          if {$pin ne $iterm} {
            lappend swept [[$pin getInst] getName]
            odb::dbInst_destroy [$pin getInst]
          }
        }
      } else {
        lappend inputs $net
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend next_round [[$driver getInst] getName]
      }
    }
  }
  set candidates [lsort -unique $next_round]
}
puts "eco: [llength $swept] dead cells swept"

# Drop the nets that the sweep left empty
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}

# Lay down the spare groups at their sites, inputs tied low
set spares {}
proc spare_site {pattern} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  set xs {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend xs $x
    incr count
  }
  if {$count == 0} {
    error "eco: no flop matches $pattern for a spare site"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc spare_group {site x y} {
  global block spare_cells spare_prefix spare_tie_fanout eco_tie_low spares
  set loads {}
  set index 0
  foreach {kind master} $spare_cells {
    incr index
    set inst [odb::dbInst_create $block [master_of $master] "${spare_prefix}${site}_${kind}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads $iterm
    }
  }
  lassign $eco_tie_low tie_master tie_pin
  set tie_index 0
  for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
    incr tie_index
    set tie [odb::dbInst_create $block [master_of $tie_master] "${spare_prefix}${site}_tie_$tie_index"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block "${spare_prefix}${site}_tie_net_$tie_index"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
}

foreach {site pattern} $spare_sites {
  lassign [spare_site $pattern] x y
  spare_group $site $x $y
}
foreach {site pattern} $spare_span_sites {
  lassign [spare_site $pattern] x y low high
  spare_group "${site}_west" [expr {($x + $low) / 2}] $y
  spare_group "${site}_east" [expr {($x + $high) / 2}] $y
}
puts "eco: [llength $spares] spare cells in [expr {[llength $spare_sites] / 2 + 2 * [llength $spare_span_sites] / 2}] groups"

# Legalize the new cells around the old ones, which stay where they are
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Keep the spares as they are through every later step
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}

# Clear the old wires of every net whose pins changed, and route the changed nets again
lassign [clear_changed_wires $block $start_nets] changed cleared
global_route -end_incremental
puts "eco: $changed nets changed, $cleared of them had wires, $dropped empty nets dropped"

# Record the new and removed cells for the later steps and the frozen check
set listing [open $::env(STAGE_OUT).cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name [concat $removed $swept] {
  puts $listing "removed $name"
}
close $listing
set listing [open $::env(STAGE_OUT).nets.txt w]
foreach name [lsort [changed_nets $block $start_nets]] {
  puts $listing $name
}
close $listing

source $::env(FLOW_DIR)/report_slack.tcl
source $::env(FLOW_DIR)/save_stage.tcl
