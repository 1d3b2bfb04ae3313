# Placed DEF and netlist

read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
write_verilog [file rootname $::env(PLACED_DEF)].v
puts "placed_def: wrote $::env(PLACED_DEF) and its netlist"
