# Save the stage as a database and a DEF
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
puts "saved $::env(STAGE_OUT).odb"
