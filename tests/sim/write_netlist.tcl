# Verilog netlist of a placed database for the scan shift check
read_db $::env(ODB)
write_verilog $::env(NETLIST)
