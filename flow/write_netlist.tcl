source [file join [file dirname [info script]] physical_cells.tcl]
read_db $::env(PLACED_DB)

# The RTL ties scan_out low and the chains drive it, so the equivalence check
# compares the design without these ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells [physical_only_masters] $::env(NETLIST)
