# Scan netlist

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
