source [file join [file dirname [info script]] read_placed.tcl]

# The halo that the tap step keeps free of rows around every macro
# (flow/taps.tcl), and the free area that the report accepts.
set halo_x 1.0
set halo_y 1.08
set gap_max 0.0
foreach {name variable} {ROWS_HALO_X halo_x ROWS_HALO_Y halo_y ROWS_GAP_MAX gap_max} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set rows [$block getRows]
if {![llength $rows]} {
    puts "FAIL no rows in $::env(CHECK_DB)"
    exit 1
}
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $rows 0] getSite] getWidth]

# COVER OF EACH ROW SLOT
# A slot is one row height of the core. Rows and the macros with their halo
# cover it; what is left over, wider than two sites, is a stretch without rows.
set row_spans {}
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [string map {\\ ""} [$inst getName]] \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] \
        [$box xMin] [$box xMax]]
}

proc uncovered {low high spans} {
    set free {}
    set from $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $from} { lappend free [list $from [expr {min($start, $high)}]] }
        set from [expr {max($from, $end)}]
        if {$from >= $high} break
    }
    if {$from < $high} { lappend free [list $from $high] }
    return $free
}

set stretches {}
set open {}
set slots 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    incr slots
    set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$y0 < $y + $row_height && $y1 > $y} { lappend spans [list $x0 $x1] }
    }
    set next {}
    foreach piece [uncovered [$core xMin] [$core xMax] $spans] {
        if {[lindex $piece 1] - [lindex $piece 0] <= 2 * $site_width} continue
        if {[dict exists $open $piece]} {
            dict set next $piece [dict get $open $piece]
        } else {
            dict set next $piece $y
        }
    }
    dict for {piece start} $open {
        if {![dict exists $next $piece]} { lappend stretches [list {*}$piece $start $y] }
    }
    set open $next
}
dict for {piece start} $open {
    lappend stretches [list {*}$piece $start [expr {[$core yMin] + $slots * $row_height}]]
}

# NEIGHBOURS
# The macros that a stretch touches on its west and east side, halo included.
proc beside {x0 y0 x1 y1} {
    global macros dbu
    set found {}
    foreach macro $macros {
        lassign $macro name mx0 my0 mx1 my1 west east
        if {$my0 >= $y1 || $my1 <= $y0} continue
        if {abs($mx1 - $x0) <= 1 || abs($mx0 - $x1) <= 1} { lappend found $name }
    }
    if {![llength $found]} { return "core edge or rows only" }
    join $found ", "
}

# REPORT
set total 0.0
set lines {}
foreach stretch $stretches {
    lassign $stretch x0 x1 y0 y1
    set width [expr {($x1 - $x0) / $dbu}]
    set height [expr {($y1 - $y0) / $dbu}]
    set area [expr {$width * $height}]
    set total [expr {$total + $area}]
    lappend lines [list $area [format "rows: %8.2f um2  x %7.2f to %7.2f, y %7.2f to %7.2f (%5.2f x %6.2f um, %d rows)  beside %s" \
        $area [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] \
        $width $height [expr {($y1 - $y0) / $row_height}] [beside $x0 $y0 $x1 $y1]]]
}
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
puts "rows: $::env(CHECK_DB), [llength $rows] rows in $slots slots of [format %.3f [expr {$row_height / $dbu}]] um, macro halo $halo_x x $halo_y um"
puts [format "rows: %d stretches without rows outside the macros and their halos, %.2f um2 (%.3f%% of the core's %.1f um2)" \
    [llength $stretches] $total [expr {100.0 * $total / $core_area}] $core_area]
foreach line [lsort -real -decreasing -index 0 $lines] {
    puts [lindex $line 1]
}
if {$total > $gap_max} {
    puts [format "FAIL %.2f um2 of the core without rows, at most %.2f um2" $total $gap_max]
    exit 1
}
puts [format "PASS %.2f um2 of the core without rows outside the macros and their halos, at most %.2f um2" $total $gap_max]
