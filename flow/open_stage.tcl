# Open the stage before
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
source $::env(KIT_RC)

# Keep repairs off the cells that are only placed on purpose
if {[info exists ::env(KIT_DONT_USE)]} {
  set_dont_use $::env(KIT_DONT_USE)
}
puts "opened $::env(STAGE_IN)"
