read_db $::env(STITCHED)
write_verilog $::env(NETLIST)
