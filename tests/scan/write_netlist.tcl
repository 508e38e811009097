# Netlist of a stitched database

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
