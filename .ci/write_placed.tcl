# DEF and netlist of a placed database, for the early sign-off and equivalence

read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
