# Open the stage before
# With the fast corner's views given, the session times both corners, so that hold is repaired at each
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(KIT_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(STAGE_IN)

# Behind the tree the port budgets count from the registers' mean clock arrival, which the constraints
# find only when told that the tree is built
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(KIT_RC)
source $::env(FLOW_DIR)/via_rc.tcl
if {[info exists ::env(KIT_RCX)]} {
  set_extraction_rules_file $::env(KIT_RCX)
}

# Keep repairs off the cells that are only placed on purpose
if {[info exists ::env(KIT_DONT_USE)]} {
  set_dont_use $::env(KIT_DONT_USE)
}
puts "opened $::env(STAGE_IN)"
