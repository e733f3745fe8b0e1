# Flat netlist of a database for the scan shift check, without power pins
read_db $::env(SCAN_SHIFT_DB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
