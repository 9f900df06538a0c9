source [file join [file dirname [info script]] read_placed.tcl]

set limit 0.28

# A negative run sets a limit that the design cannot meet.
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit $::env(CHECK_LIMIT)
}

# COUNT BY THRESHOLD
# Taps, fill and end caps carry no logic and are left out of the share.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        incr physical
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { lappend unknown [$master getName] }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT] + [llength $unknown]}]

# REPORT
puts "slvt_share: $::env(CHECK_DB)"
puts [format "%-8s %8s %7s" threshold cells share]
dict for {name count} $counts {
    puts [format "%-8s %8d %6.1f%%" $name $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts [format "%-8s %8d" total $cells]
puts "physical-only cells left out: $physical"

if {[llength $unknown]} {
    puts "FAIL [llength $unknown] cells of no known threshold, such as [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL no standard cells found"
    exit 1
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "PASS SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
