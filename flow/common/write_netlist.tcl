# Netlist of a saved design

read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
puts "Wrote $::env(VERILOG_FILE)"
