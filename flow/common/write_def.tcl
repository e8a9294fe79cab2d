# Placed design as DEF

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "Wrote $::env(DEF_FILE)"
