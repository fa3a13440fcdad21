# Via resistance

# Time every cut at the technology LEF's resistance, as sign-off does. The platform's RC script gives the
# estimates a tenth of it, and the extraction then reads that from the database, so a 1.7 mm net with 38
# layer changes came out at a third of sign-off's resistance and 0.5 ns of transition where sign-off read
# 1.22 ns.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
