source [file join [file dirname [info script]] .. flow physical_cells.tcl]
read_db $::env(PLACED_DB)
write_verilog -remove_cells [physical_only_masters] $::env(NETLIST)
