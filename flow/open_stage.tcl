# Open the stage before
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
source $::env(KIT_RC)
puts "opened $::env(STAGE_IN)"
