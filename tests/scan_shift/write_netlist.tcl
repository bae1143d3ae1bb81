# Netlist of a flow database

set_thread_count 1
read_db $::env(SCAN_SHIFT_DATABASE)
write_verilog $::env(SCAN_SHIFT_NETLIST)
