set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

source [file join [file dirname [info script]] macro_procs.tcl]

set root_x [find_macro fakeram7_2048x39 {^u_x_engine\.}]
set root_z [find_macro fakeram7_2048x39 {^u_z_engine\.}]
set edge_x [find_macro fakeram_256x64 {^u_x_engine\.}]
set edge_z [find_macro fakeram_256x64 {^u_z_engine\.}]
set handoff_x [find_macro fakeregfile_64x64 {^u_handoff\..*x_ring}]
set handoff_z [find_macro fakeregfile_64x64 {^u_handoff\..*z_ring}]
lassign [size_of $root_x] root_width root_height
lassign [size_of $edge_x] edge_width edge_height
lassign [size_of $handoff_x] handoff_width handoff_height

# BACK END WIDTH
# Each engine gets a band between its memory column and its root, as narrow as
# a row that takes a tap (14 um) and the rows' 1 um halo on each side. The
# rows beside the columns snap to just under 14 um and are dropped, so those
# stretches of the bands stay empty. A 17 um band that kept them placed and
# routed worse (dataflow-5).
# The Z column keeps 4 um from the east edge, room for the correction pins'
# vias beside it, and the pre-decoder takes everything west of the X column.
set engine_band 16.0
if {[info exists ::env(ENGINE_BAND)]} {
    set engine_band $::env(ENGINE_BAND)
}
set east_gap 4.0
if {[info exists ::env(EAST_GAP)]} {
    set east_gap $::env(EAST_GAP)
}
set z_column_east [expr {$core_right - $east_gap}]
set z_face [expr {$z_column_east - $edge_width}]
set z_root_east [expr {$z_face - $engine_band}]
set roots_middle [expr {$z_root_east - $root_width}]
set x_face [expr {$roots_middle - $root_width - $engine_band}]
set x_column_west [expr {$x_face - $edge_width}]
if {$root_height > $core_top - $core_bottom} {
    error "root memories ($root_height um) are taller than the core"
}

# ROOTS
# Upright and back to back on the south edge, each facing its own engine, and
# turned end over end so that their address pins lie at the south end, beside
# the correction port at the south end of the east edge. The engines' control
# sits there, between the root's address pins and that port.
put $root_x [expr {$roots_middle - $root_width}] $core_bottom MX
put $root_z $roots_middle $core_bottom R180

# HAND-OFF AND EDGE STORE COLUMNS
# The hand-off register file and the edge store above it, also turned end over
# end, so that the read address of the one and the address of the other face
# the root's address pins across the band. The columns stand 20 um above the
# south edge, which leaves the correction port's stretch of the east edge free.
set column_gap 6.0
set column_lift 20.0
set handoff_y [expr {$core_bottom + $column_lift}]
set edge_y [expr {$handoff_y + $handoff_height + $column_gap}]
put $handoff_x [expr {$x_face - $handoff_width}] $handoff_y R180
put $edge_x $x_column_west $edge_y R180
put $handoff_z $z_face $handoff_y MX
put $edge_z $z_face $edge_y MX

# HISTORY
# West corners, pins facing east towards the front end between them
set history_x [find_macro fakeram_256x64 {^u_history\..*x_ring}]
set history_z [find_macro fakeram_256x64 {^u_history\..*z_ring}]
lassign [size_of $history_x] history_width history_height
put $history_x $core_left [expr {$core_top - $history_height}] MY
put $history_z $core_left $core_bottom MY

# PRE-DECODER COLUMN
# In the middle of the pre-decoder's part, weights facing west and
# activations east, so that the lane array lies around the column.
lassign [lane_memories] column weights
lassign [size_of [lindex $column 0]] lane_width lane_height
set lane_gap 6.0
set column_left [expr {($core_left + $x_column_west) / 2 - $lane_width / 2}]
set column_height [expr {4 * $lane_height + 3 * $lane_gap}]
set y [expr {$core_middle + $column_height / 2 - $lane_height}]
foreach inst $column {
    put $inst $column_left $y [expr {$inst in $weights ? "R0" : "MY"}]
    set y [expr {$y - $lane_height - $lane_gap}]
}

# KEEP-OUTS
# Soft strips along the pin edges leave room for the memories' hold cells.
# With delay cells free for hold repair they need less than the 4 um of the
# first floorplan, and 3 um leaves 10 um of each engine band to placement.
pin_keepouts 3.0
