# Gated clock trees

# Collect the buffers and inverters that a gated tree drives, level by level
proc tree_cells {net_name} {
  global block
  set cells {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
        lappend cells [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Report each gated branch at the slow corner: its sinks, their clock arrivals and the worst slew in the branch
proc report_gated_trees {gate_master} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set arrivals {}
    set worst_slew 0.0
    set cells [tree_cells [[[$inst findITerm GCLK] getNet] getName]]
    set nets [list [[$inst findITerm GCLK] getNet]]
    foreach name $cells {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
        if {[lsearch -exact $cells [[$iterm getInst] getName]] < 0} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      puts [format "clock: gate %s drives no sink" [$inst getName]]
      continue
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock: gate %s, %d sinks behind %d cells, arrival %.3f to %.3f ns, skew %.3f ns, worst slew %.3f ns" \
      [$inst getName] [llength $arrivals] [llength $cells] $first $last [expr {$last - $first}] $worst_slew]
  }
}
