# Scan flop swap

# Runs on the floorplan, before the power grid: the odb edits below are safe then, and scan_replace
# is not used because it crashes on IHP once the grid exists.
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set enable [$port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable_port]
  $port connect $enable
}

# List the flops to swap before editing
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each flop by its scan twin under the same name, pins and place
set count 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  incr count
}
puts "scan swap: $count flops now scan flops"

source $::env(FLOW_DIR)/save_stage.tcl
