source [file join [file dirname [info script]] read_placed.tcl]

set distance_max 20.0

# A negative run sets a bound that the layout cannot meet.
if {[info exists ::env(CORRECTION_DISTANCE_MAX)]} {
    set distance_max $::env(CORRECTION_DISTANCE_MAX)
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc apart {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} { return register }
    if {[is_repeater $master]} { return buffer }
    return [$master getName]
}

# The register behind a chain of buffers and inverters, or the last cell of
# the chain when logic or a port comes first.
proc register_behind {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![is_repeater [$inst getMaster]]} { return $inst }
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { set next [$driver getInst] }
            }
        }
        if {$next eq ""} { return $inst }
        set inst $next
    }
    return $inst
}

# PORTS
# An output is measured from the output pin of the cell that drives its net,
# the input cor_ready to the input pin of the farthest cell on its net, each
# to the centre of the port's pin shape.
set rows {}
set failures {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match cor_* $name]} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend failures "$name has no pin shape"
        continue
    }
    set pin [centre [[lindex $bpins 0] getBBox]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend failures "$name is not connected"
        continue
    }
    set found ""
    set distance -1.0
    foreach iterm [$net getITerms] {
        set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {!$wanted} continue
        set here [apart [centre [$iterm getBBox]] $pin]
        if {$here > $distance} {
            set distance $here
            set found $iterm
        }
    }
    if {$found eq ""} {
        lappend failures "$name has no [expr {[$bterm getIoType] eq "OUTPUT" ? "driver" : "load"}]"
        continue
    }
    set cell [$found getInst]
    set register ""
    set register_distance ""
    if {[$bterm getIoType] eq "OUTPUT" && ![[$cell getMaster] isSequential]} {
        set behind [register_behind $cell]
        if {$behind ne $cell} {
            set register [string map {\\ ""} [$behind getName]]
            set register_distance [apart [centre [$behind getBBox]] $pin]
        }
    }
    lappend rows [list $name [string tolower [$bterm getIoType]] $distance [string map {\\ ""} [$cell getName]] \
        [kind_of $cell] [lindex $pin 0] [lindex $pin 1] $register $register_distance]
}
if {![llength $rows]} {
    puts "FAIL no cor_* port found on $::env(CHECK_DB)"
    exit 1
}

# REPORT
puts "correction_port: $::env(CHECK_DB), [llength $rows] ports, Manhattan distance from the last cell to the pin"
set groups {}
foreach row $rows {
    regsub {\[\d+\]$} [lindex $row 0] {} group
    dict lappend groups $group [lindex $row 2]
}
puts [format "correction_port: %-10s %6s %8s %8s %8s" group ports median max beyond]
dict for {group distances} $groups {
    set sorted [lsort -real $distances]
    set beyond [llength [lmap value $sorted { if {$value <= $distance_max} continue; set value }]]
    puts [format "correction_port: %-10s %6d %8.2f %8.2f %8d" $group [llength $sorted] \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $beyond]
}
puts [format "correction_port: %-14s %-6s %8s  %-16s %-8s %s" port dir distance "pin (x, y um)" kind "cell, register behind it"]
set sorted [lsort -real -decreasing -index 2 $rows]
set shown 0
foreach row $sorted {
    lassign $row name direction distance cell kind x y register register_distance
    if {$distance <= $distance_max && $shown >= 10} break
    incr shown
    set behind [expr {$register eq "" ? "" : [format ", %s at %.2f um" $register $register_distance]}]
    puts [format "correction_port: %-14s %-6s %8.2f  (%6.2f, %6.2f) %-8s %s%s" $name $direction $distance $x $y $kind $cell $behind]
}

# VERDICT
foreach row $sorted {
    lassign $row name direction distance cell
    if {$distance > $distance_max} {
        lappend failures [format "%s: %s stands %.2f um from the pin, more than %.1f um" $name $cell $distance $distance_max]
    }
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts [format "PASS every cor_* port's last cell within %.1f um of its pin, farthest %.2f um (%s)" \
    $distance_max [lindex $sorted 0 2] [lindex $sorted 0 0]]
