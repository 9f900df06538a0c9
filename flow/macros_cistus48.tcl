source [file join [file dirname [info script]] macros_dataflow.tcl]

# Z HAND-OFF AGAINST THE EAST EDGE
# The hand-off register file is half as wide as the edge store above it. Flush
# with the band, as in release 1.2, it leaves a stretch between itself and the
# east edge too narrow for a row with a tap. Flush with the east edge, that
# stretch joins the band's rows.
put $handoff_z [expr {$z_column_east - $handoff_width}] $handoff_y MX

# The soft keep-outs along the pin edges were drawn before the move, so they
# are drawn again for the new place.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
pin_keepouts 3.0
