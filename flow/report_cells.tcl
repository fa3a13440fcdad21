# Placed cells by class

# Classes, in the order they are judged: fill and macros are left out, spare cells and their ties go by the
# prefix that the detail stage gives them, antenna diodes and tie cells go by master, hold cells by the name
# that hold repair gives them, clock tree and scan cells by the buffer trees that grow from the clock ports
# and the test ports, and the rest is logic. Clock gates come from the RTL and count as logic.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Follow each buffer and inverter tree from a port, through clock gates from CLK to GCLK
proc tree_cells {block port_names} {
  set cells {}
  set nets {}
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through_gate [expr {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] && !$through_gate} continue
      if {[dict exists $cells $inst]} continue
      dict set cells $inst [expr {$through_gate ? "gate" : "tree"}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}

set clock_cells [tree_cells $block $::env(CLOCK_PORTS)]
set scan_cells [tree_cells $block $::env(TEST_PORTS)]

# Find the spares that a change has taken: those that drive a cell other than an unused spare
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    lappend spares $inst
  }
}
set used [dict create]
set growing 1
while {$growing} {
  set growing 0
  foreach inst $spares {
    if {[dict exists $used $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other ne $inst && (![string match "${spare_prefix}*" [$other getName]] || [dict exists $used $other])} {
          dict set used $inst 1
          set growing 1
        }
      }
    }
  }
}

# Count every cell in its class; a spare that a change took counts in the class of its use
set counts [dict create logic 0 scan 0 "clock tree" 0 hold 0 tie 0 antenna 0 spare 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  incr total
  if {[string match "${spare_prefix}*" [$inst getName]] && ![dict exists $used $inst]} {
    set class spare
  } elseif {$name eq "sg13g2_antennanp"} {
    set class antenna
  } elseif {[string match sg13g2_tie* $name]} {
    set class tie
  } elseif {[string match hold* [$inst getName]]} {
    set class hold
  } elseif {[dict exists $clock_cells $inst] && [dict get $clock_cells $inst] eq "tree"} {
    set class "clock tree"
  } elseif {[dict exists $scan_cells $inst] || [string match sg13g2_dllrq* $name]} {
    set class scan
  } else {
    set class logic
  }
  dict incr counts $class
}

# Write the table
set report [open $::env(REPORT) w]
dict for {class count} $counts {
  puts $report [format "%-11s %6d" $class $count]
}
puts $report [format "%-11s %6d" total $total]
close $report
puts "cells: $total placed, [dict get $counts logic] logic, [dict get $counts hold] hold, [dict get $counts tie] tie,\
  [dict get $counts antenna] antenna, [dict get $counts {clock tree}] clock tree, [dict get $counts scan] scan,\
  [dict get $counts spare] spare left, [dict size $used] spares taken"
