# Router's antenna check of a routed layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "antenna check: $::env(DEF)"

# Refuse a layout without wires, which the check would pass
set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  puts "antenna check: FAIL (no routed net in $::env(DEF))"
  exit 1
}

set count [check_antennas -report_file $::env(REPORT)]

# List each pin over the limit with its layer and ratios
set channel [open $::env(REPORT)]
set net ""
set pin ""
set layer ""
set ratio ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
  if {[regexp {Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> limit]} {
    puts "antenna check: net $net at $pin, $layer ratio $ratio against $limit"
  } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
}
close $channel

puts "antenna check: $count nets over the limit on $::env(DEF)"
if {$count > 0} {
  puts "antenna check: FAIL"
  exit 1
}
puts "antenna check: pass"
