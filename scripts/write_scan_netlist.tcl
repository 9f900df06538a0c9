read_db $::env(PLACED_DB)
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(NETLIST)
