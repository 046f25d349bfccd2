# Netlist for the scan shift

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
