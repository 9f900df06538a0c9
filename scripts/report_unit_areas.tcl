source [file join [file dirname [info script]] read_placed.tcl]

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# UNIT OF EVERY CELL
# Registers and memories carry their unit in their names. Every other cell
# counts with the unit of the nearest register or memory that it feeds, found
# level by level backwards from all of them at once.
proc unit_of {name} {
    switch -regexp -matchvar match -- $name {
        {^u_predecoder\.} { return pre-decoder }
        {^(u_front_end|u_history|u_residual)\.} { return "front end, history, residual" }
        {^(u_x_engine|u_handoff\.u_x_ring)\.} { return "X engine, with its hand-off ring" }
        {^(u_z_engine|u_handoff\.u_z_ring)\.} { return "Z engine, with its hand-off ring" }
    }
    return "correction output, hand-off, reset"
}

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set owner [$inst getName] [unit_of [$inst getName]]
        lappend queue $inst
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $owner [$source getName]] || [[$source getMaster] getType] ne "CORE"} continue
            dict set owner [$source getName] $unit
            lappend queue $source
        }
    }
}

proc value_of {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}

# AREAS
set cells [dict create]
set memories [dict create]
set memory_area [dict create]
set cell_total 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $owner [$inst getName]]} continue
    set unit [dict get $owner [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr memories $unit
        dict set memory_area $unit [expr {[value_of $memory_area $unit] + $area}]
        set macro_total [expr {$macro_total + $area}]
    } else {
        dict set cells $unit [expr {[value_of $cells $unit] + $area}]
        set cell_total [expr {$cell_total + $area}]
    }
}
set density [expr {$cell_total / ($core_width * $core_height - $macro_total)}]
puts [format "unit_areas: %s, core %.3f by %.3f um, cells %.0f um2, memories %.0f um2, cells fill %.1f%% of the free core" \
    $::env(CHECK_DB) $core_width $core_height $cell_total $macro_total [expr {100 * $density}]]
foreach unit [dict keys $cells] {
    set width [expr {([dict get $cells $unit] / $density + [value_of $memory_area $unit]) / $core_height}]
    puts [format "unit_areas: %-36s cells %7.0f um2  memories %2d  width at %.1f%% %6.1f um" \
        $unit [dict get $cells $unit] [expr {int([value_of $memories $unit])}] [expr {100 * $density}] $width]
}
