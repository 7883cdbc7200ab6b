# The routed top before fill, as DEF and netlist, for the ECO's start and its hashes
read_db $::env(DATABASE)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
