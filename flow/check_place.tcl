# Flow check at global placement

set faults {}

# Read the constraints, keeping what they print
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
tee -variable sdc_text [list read_sdc $::env(SDC)]
source $::env(KIT_RC)
source $::env(FLOW_DIR)/via_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fail on a constraint that matches nothing, which the SDC read only warns about
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_text]
if {[llength $unmatched]} {
  lappend faults "constraints: [llength $unmatched] warnings while reading [file tail $::env(SDC)]"
}
puts "check: constraints, [llength $unmatched] warnings"

# Fail on unconstrained endpoints and on any other gap that check_setup reports
tee -variable setup_text {check_setup -verbose}
set setup_lines [llength [regexp -all -inline -line {^Warning:.*$} $setup_text]]
if {$setup_lines} {
  lappend faults "timing: $setup_lines warnings from check_setup"
}
puts "check: timing setup, $setup_lines warnings"

# Count supply pins left on no net
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "check: supply pin [$inst getName]/[[$pin getMTerm] getName] on no net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "supply: $open_pins supply pins on no net"
}
puts "check: supply pins, $open_pins on no net"

# Check each supply net's grid and macro pins; the cells are not on rows yet, so they are left out
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supply_nets
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend faults "supply: grid of [$net getName] is not in one piece ($message)"
  }
}
if {$supply_nets < 2} {
  lappend faults "supply: $supply_nets supply nets"
}
puts "check: supply grid, $supply_nets nets"

# Hold the macros to the core, the manufacturing grid and a fixed place
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults [format "macro: %s at %.3f %.3f is off the manufacturing grid" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {![$inst isFixed]} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
}

# Check the macros' legal placement alone, since the cells are not legalized until detailed placement.
# The cells are removed in this session only, which is why this check comes last.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "macro: check_placement failed ($message)"
}
puts "check: macros, [llength $macros] placed"

# Report and fail
foreach fault $faults {
  puts "check: FAIL $fault"
}
if {[llength $faults]} {
  error "check at global placement: [llength $faults] faults"
}
puts "check: PASS"
