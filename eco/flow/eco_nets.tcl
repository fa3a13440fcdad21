# Net snapshots around ECO edits

# Record the pins of every signal net
proc net_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# List the nets that are new or whose pins differ from the snapshot
proc changed_nets {block snapshot} {
  set changed {}
  foreach {name pins} [net_snapshot $block] {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Clear the wires of the changed nets, so the router joins their new pins
proc clear_changed_wires {block snapshot} {
  set names [changed_nets $block $snapshot]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return [list [llength $names] $cleared]
}
