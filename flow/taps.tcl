# Rows stop 1 um short of every macro, and a piece of row too short for a tap
# is dropped, so no cell lies more than 25 um from a tap.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.08 -row_min_width 14

# No row may be left without a tap
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        incr untapped
    }
}
if {$untapped > 0} {
    error "$untapped rows have no tap"
}
