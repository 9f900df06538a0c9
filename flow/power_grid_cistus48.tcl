# The grid of release 1.2 (power_grid.tcl), and one rule more for the memories
# that stand beyond the last supply column of a rail.
source [file join [file dirname [info script]] power_grid.tcl]

# MEMORIES BEYOND A RAIL'S LAST SUPPLY COLUMN
# The chip's supply points stand on a 25 um grid for each rail, the VSS grid
# 12.5 um east of the VDD grid (scripts/power_sources.tcl, the same rule on
# both levels). A memory that lies wholly between a rail's outermost column of
# supply points and the core's edge draws that rail's current sideways through
# the grid to the column, then down through the straps above it. The Z hand-off
# register file of cistus48 stands flush with the east edge, 6.9 um beyond the
# last VSS column: its VSS drop rose from about 2.1% to 2.88% (signoff48-3,
# ir48-1). 1.1% of it lay between the column and the cells beside the register
# file, against 0.3% beside the X hand-off, which stands between two columns,
# and 1.75% between those cells and the register file's pins.
# Over the height of each such memory, the rail takes M8 straps halfway between
# the core grid's pairs, across the core, since M8 carries no signals: twice
# the copper from the memory to the column. Over the memory itself, the grid
# takes M5 straps at half the core grid's pitch, for both rails, with their vias
# to the memory's M4 rails and to M6. The core grid elsewhere and the supply
# points stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set supply_pitch 25.0
# The core grid's M8 pairs (power_grid.tcl): the VSS strap 4.0 um above the
# core's bottom edge, the VDD strap 3.2 um above it, 1.6 um wide, every 10.8 um.
# The gap between pairs, from 4.8 um to 10.0 um above the VSS strap, is
# centred 7.0 um above it.
set m8_pitch 10.8
set m8_added 11.0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    set beyond {}
    foreach net {VDD VSS} offset {0.0 12.5} {
        set first [expr {$core_left + $offset + $supply_pitch / 2}]
        set last [expr {$first + floor(($core_right - $first) / $supply_pitch) * $supply_pitch}]
        if {$west > $last || $east < $first} { lappend beyond $net }
    }
    if {$beyond eq {}} continue
    # Added M8 straps whose centre lies within half a pitch of the memory
    set bottom [expr {[$box yMin] / double($dbu) - $core_bottom - $m8_pitch / 2}]
    set top [expr {[$box yMax] / double($dbu) - $core_bottom + $m8_pitch / 2}]
    set start [expr {$m8_added + max(0, ceil(($bottom - $m8_added) / $m8_pitch)) * $m8_pitch}]
    set straps [expr {int(floor((min($top, $core_top - $core_bottom - 0.8) - $start) / $m8_pitch)) + 1}]
    foreach net $beyond {
        add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m8_pitch -offset [format %.3f $start] \
            -number_of_straps $straps -nets $net
    }
    set name edge_memory_[incr count]
    define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list [$inst getName]] \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    puts [format "power_grid: %s lies beyond the last %s supply column: %d M8 straps from %.1f um, M5 at 1.35 um over it" \
        [$inst getName] [join $beyond { and }] $straps [expr {$core_bottom + $start}]]
}
