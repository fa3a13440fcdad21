# Netlist of a stage

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Write the netlist as placed
write_verilog $::env(NETLIST_OUT).v

# Drop the ports that layout adds, so the copy has the ports of the RTL
set block [ord::get_db_block]
set dropped {}
foreach port [$block getBTerms] {
  foreach pattern $::env(NETLIST_DROP) {
    if {[string match $pattern [$port getName]]} {
      lappend dropped $port
      break
    }
  }
}
foreach port $dropped {
  $port disconnect
  odb::dbBTerm_destroy $port
}
write_verilog $::env(NETLIST_OUT).rtl_ports.v
puts "netlist: [llength $dropped] ports dropped from the copy"
