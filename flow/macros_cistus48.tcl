set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

source [file join [file dirname [info script]] macro_procs.tcl]

# Pin centroid of a placed macro, of all signal pins or of those matching a pattern
proc pin_centre {inst {pattern *}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Place a turned macro so that its pins face north or south and its address
# pins lie at the east or west end. The orientation is found by trying each
# turned one, so the script holds no assumption about the macro's pin side.
proc put_turned {inst x y face address_end} {
    foreach orientation {R90 R270 MXR90 MYR90} {
        put $inst $x $y $orientation
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [pin_centre $inst] pin_x pin_y
        lassign [pin_centre $inst *addr*] address_x address_y
        set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set faces [expr {$pin_y > $middle_y ? "north" : "south"}]
        set end [expr {$address_x > $middle_x ? "east" : "west"}]
        if {$faces eq $face && $end eq $address_end} {
            snap_turned $inst $face
            return $orientation
        }
    }
    error "no orientation of [$inst getName] faces $face with its address at the $address_end"
}

# The placer snaps a macro so that its pins lie on the tracks of their layer
# in the upright orientations only. A turned macro's M4 pins are reached by
# vias from M5, so each pin must lie on an M4 track and on an M5 track. The
# macro is moved by less than one pitch in each direction, away from the edge
# that it faces away from.
proc snap_turned {inst face} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set pin [lindex [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] \
        {expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : ""}}] ""] 0]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set m4 [$block findTrackGrid [$tech findLayer M4]]
    set m5 [$block findTrackGrid [$tech findLayer M5]]
    lassign [$m4 getGridPatternY 0] y_origin y_count y_step
    lassign [$m5 getGridPatternX 0] x_origin x_count x_step
    set dx [expr {($x_origin - $pin_x) % $x_step}]
    set dy [expr {($y_origin - $pin_y) % $y_step}]
    if {$face eq "south"} {
        set dy [expr {$dy - $y_step}]
    }
    set origin [$inst getOrigin]
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
    $inst setPlacementStatus FIRM
}

set root_x [find_macro fakeram7_2048x39 {^u_x_engine\.}]
set root_z [find_macro fakeram7_2048x39 {^u_z_engine\.}]
set edge_x [find_macro fakeram_256x64 {^u_x_engine\.}]
set edge_z [find_macro fakeram_256x64 {^u_z_engine\.}]
set handoff_x [find_macro fakeregfile_64x64 {^u_handoff\..*x_ring}]
set handoff_z [find_macro fakeregfile_64x64 {^u_handoff\..*z_ring}]
lassign [size_of $root_x] root_width root_height
lassign [size_of $edge_x] edge_width edge_height
lassign [size_of $handoff_x] handoff_width handoff_height

# EAST PART
# A root is taller than the core, so both lie turned along the north and south
# edges of the east part, pins facing inward and address pins at the east end.
# Between each root and its memory row lies its engine's band, 16 um deep
# (floorplan note, section Unit areas). The roots keep 4 um from the east edge
# for the vias of the correction pins.
set east_gap 4.0
set engine_band 16.0
set east_end [expr {$core_right - $east_gap}]
set east_west [expr {$east_end - $root_height}]
put_turned $root_x $east_west $core_bottom north east
put_turned $root_z $east_west [expr {$core_top - $root_width}] south east

# MEMORY ROWS
# Each engine's edge store and hand-off ring lie turned at the east end of its
# band, on the far side from the root, pins facing the band, so that the
# engine's control meets all three memories' address pins there.
set row_gap 6.0
set x_row [expr {$core_bottom + $root_width + $engine_band}]
set z_row [expr {$core_top - $root_width - $engine_band - $edge_width}]
set edge_west [expr {$east_end - $edge_height}]
set handoff_west [expr {$edge_west - $row_gap - $handoff_height}]
put_turned $edge_x $edge_west $x_row south east
put_turned $handoff_x $handoff_west $x_row south east
put_turned $edge_z $edge_west $z_row north east
put_turned $handoff_z $handoff_west [expr {$z_row + $edge_width - $handoff_width}] north east

# HISTORY
# West corners, pins facing east towards the front end between them
set history_x [find_macro fakeram_256x64 {^u_history\..*x_ring}]
set history_z [find_macro fakeram_256x64 {^u_history\..*z_ring}]
lassign [size_of $history_x] history_width history_height
put $history_x $core_left [expr {$core_top - $history_height}] MY
put $history_z $core_left $core_bottom MY

# PRE-DECODER COLUMN
# The pre-decoder holds the west part and the middle of the east part, and
# its area's centre lies near the west end of the roots. The column stands
# there, weights facing west and activations east, so that the lane array
# lies around it.
lassign [lane_memories] column weights
lassign [size_of [lindex $column 0]] lane_width lane_height
set lane_gap 6.0
set column_left [expr {$east_west - $lane_width - 6.0}]
set column_height [expr {4 * $lane_height + 3 * $lane_gap}]
set y [expr {$core_middle + $column_height / 2 - $lane_height}]
foreach inst $column {
    put $inst $column_left $y [expr {$inst in $weights ? "R0" : "MY"}]
    set y [expr {$y - $lane_height - $lane_gap}]
}

# KEEP-OUTS
pin_keepouts 3.0
