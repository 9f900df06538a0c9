# Find one macro by master and instance path
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place on the pin grid, stepping back a track where the snap leaves the core
proc put {inst x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step 0.048
    for {set tries 0} {$tries < 4} {incr tries} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin]} { set x [expr {$x + $step}]; continue }
        if {[$box yMin] < [$core yMin]} { set y [expr {$y + $step}]; continue }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - $step}]; continue }
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - $step}]; continue }
        break
    }
    $inst setPlacementStatus FIRM
}

# Pre-decoder memories, weights first, each group in name order
proc lane_memories {} {
    set weights {}
    set activations {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_128x64" || ![string match u_predecoder.* [$inst getName]]} continue
        if {[string match -nocase *weight* [$inst getName]]} {
            lappend weights $inst
        } else {
            lappend activations $inst
        }
    }
    set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
    set column [concat [lsort -command $by_name $weights] [lsort -command $by_name $activations]]
    if {[llength $column] != 4} {
        error "expected four pre-decoder memories, found [llength $column]"
    }
    return [list $column $weights]
}

# Soft keep-out of the given depth along each macro's pin edge
proc pin_keepouts {strip} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            incr count
        }
        set pin_x [expr {$sum_x / $count}]
        set pin_y [expr {$sum_y / $count}]
        set depth [expr {round($strip * $dbu)}]
        set left [$box xMin]
        set bottom [$box yMin]
        set right [$box xMax]
        set top [$box yMax]
        set offsets [list [expr {$pin_x - $left}] [expr {$right - $pin_x}] [expr {$pin_y - $bottom}] [expr {$top - $pin_y}]]
        switch [lsearch $offsets [tcl::mathfunc::min {*}$offsets]] {
            0 { set area [list [expr {$left - $depth}] $bottom $left $top] }
            1 { set area [list $right $bottom [expr {$right + $depth}] $top] }
            2 { set area [list $left [expr {$bottom - $depth}] $right $bottom] }
            3 { set area [list $left $top $right [expr {$top + $depth}]] }
        }
        lassign $area x1 y1 x2 y2
        set x1 [expr {max($x1, [$core xMin])}]
        set y1 [expr {max($y1, [$core yMin])}]
        set x2 [expr {min($x2, [$core xMax])}]
        set y2 [expr {min($y2, [$core yMax])}]
        set keepout [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $keepout setSoft
    }
}
