set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

source [file join [file dirname [info script]] macro_procs.tcl]

# HISTORY
# Mirrored so that the pins face east, towards the front end between them.
set history_x [find_macro fakeram_256x64 {^u_history\..*x_ring}]
set history_z [find_macro fakeram_256x64 {^u_history\..*z_ring}]
lassign [size_of $history_x] history_width history_height
put $history_x $core_left [expr {$core_top - $history_height}] MY
put $history_z $core_left $core_bottom MY

# ROOTS
# The roots stand upright, back to back in the middle of the east part, each
# with its pins facing its own engine. Turned on their side, their pins (squares
# as wide as an M4 wire, under the macro's M4 obstruction) cannot be reached by
# the router. The rows above them run the full width of the core.
set root_x [find_macro fakeram7_2048x39 {^u_x_engine\.}]
set root_z [find_macro fakeram7_2048x39 {^u_z_engine\.}]
lassign [size_of $root_x] root_width root_height
if {$root_height > $core_top - $core_bottom} {
    error "root memories ($root_height um) are taller than the core"
}
set engine_west [expr {$core_right - $root_height}]
set engine_middle [expr {$engine_west + $root_height / 2}]
put $root_x [expr {$engine_middle - $root_width}] $core_bottom R0
put $root_z $engine_middle $core_bottom MY

# HAND-OFF AND EDGE GROWTH
# Each engine's hand-off above its edge-growth memory, at the middle of the
# engine's outer side with pins facing the engine. The X pair stands 8 um
# east of the pre-decoder, the Z pair 12 um west of the correction port, which
# leaves room for the port's registers.
set handoff_x [find_macro fakeregfile_64x64 {^u_handoff\..*x_ring}]
set handoff_z [find_macro fakeregfile_64x64 {^u_handoff\..*z_ring}]
set edge_x [find_macro fakeram_256x64 {^u_x_engine\.}]
set edge_z [find_macro fakeram_256x64 {^u_z_engine\.}]
lassign [size_of $handoff_x] handoff_width handoff_height
lassign [size_of $edge_x] edge_width edge_height
set pair_gap 6.0
set pair_top [expr {$core_middle + ($handoff_height + $pair_gap + $edge_height) / 2}]
set x_side [expr {$engine_west + 8}]
put $handoff_x $x_side [expr {$pair_top - $handoff_height}] MY
put $edge_x $x_side [expr {$pair_top - $handoff_height - $pair_gap - $edge_height}] MY
set z_side [expr {$core_right - 12}]
put $handoff_z [expr {$z_side - $handoff_width}] [expr {$pair_top - $handoff_height}] R0
put $edge_z [expr {$z_side - $edge_width}] [expr {$pair_top - $handoff_height - $pair_gap - $edge_height}] R0

# PRE-DECODER
# Weights on top facing west, activations below facing east, so that both
# halves of the lane array have a memory edge.
lassign [lane_memories] column weights
lassign [size_of [lindex $column 0]] lane_width lane_height
set column_gap 6.0
set column_left [expr {$core_left + 0.18 * $core_width}]
set column_height [expr {4 * $lane_height + 3 * $column_gap}]
set y [expr {$core_middle + $column_height / 2 - $lane_height}]
foreach inst $column {
    put $inst $column_left $y [expr {$inst in $weights ? "R0" : "MY"}]
    set y [expr {$y - $lane_height - $column_gap}]
}

# KEEP-OUTS
# Global placement keeps a 4 um strip along each macro's pin edge free, so that
# the hold buffers of its inputs find room next to the pins. The strips are soft,
# because a hard one would also shut out the row's end caps.
pin_keepouts 4.0
