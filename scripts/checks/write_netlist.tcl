# Verilog netlist of a database, with its own instance names
read_db $::env(MSD_ODB)
write_verilog $::env(MSD_NETLIST)
