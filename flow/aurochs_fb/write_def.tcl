# Placed layout as DEF

read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
