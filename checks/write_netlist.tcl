# Netlist of one layout database, for the gate-level checks
read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
