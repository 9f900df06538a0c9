source [file join [file dirname [info script]] read_placed.tcl]
source [file join [file dirname [info script]] read_corner.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set insertion_limit_ps 380.0
set skew_limit_ps 60.0

# TIMING
# Latency is judged without the SDC's 5% derates, as the tree's own delay at
# the corner. The derated figures are printed beside it.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        puts "FAIL parasitics $::env(CHECK_SPEF) cannot be read"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    set wires "extracted ($::env(CHECK_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# SINKS
# Every register clock pin and every memory clock pin; clock gates are tree
# cells, not sinks.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property [get_property $pin instance] ref_name]]} {
        lappend sinks [list register $pin]
    }
}
foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
        lappend sinks [list memory $pin]
    }
}
if {[llength $sinks] == 0} {
    puts "FAIL no register or memory clock pins found"
    exit 1
}

proc arrivals {sinks} {
    set result {}
    foreach sink $sinks {
        lassign $sink kind pin
        lappend result [list $kind [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    return $result
}

set derated [arrivals $sinks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 1.0 $memories
set_timing_derate -late -cell_delay 1.0 $memories
set nominal [arrivals $sinks]

# FIGURES
set unclocked {}
set summary [dict create]
foreach {label table} [list nominal $nominal derated $derated] {
    foreach kind {register memory all} {
        dict set summary $label $kind [list 1e9 -1e9 "" ""]
    }
    foreach row $table {
        lassign $row kind pin_name arrival
        if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            if {$label eq "nominal"} { lappend unclocked $pin_name }
            continue
        }
        foreach group [list $kind all] {
            lassign [dict get $summary $label $group] low high low_pin high_pin
            if {$arrival < $low} { set low $arrival; set low_pin $pin_name }
            if {$arrival > $high} { set high $arrival; set high_pin $pin_name }
            dict set summary $label $group [list $low $high $low_pin $high_pin]
        }
    }
}

puts "clock_tree: $::env(CHECK_DB), corner $corner, wires $wires"
puts "clock_tree: [llength $sinks] sinks"
puts [format "%-8s %-9s %9s %9s %9s" arrival sinks earliest latest skew]
foreach label {nominal derated} {
    foreach kind {register memory all} {
        lassign [dict get $summary $label $kind] low high
        if {$high < 0} { continue }
        puts [format "%-8s %-9s %9.1f %9.1f %9.1f" $label $kind $low $high [expr {$high - $low}]]
    }
}
lassign [dict get $summary nominal all] low high low_pin high_pin
puts "earliest: $low_pin"
puts "latest:   $high_pin"

# MEMORIES AGAINST THE REGISTER MEDIAN
set register_arrivals {}
foreach row $nominal {
    lassign $row kind pin_name arrival
    if {$kind eq "register" && [string is double -strict $arrival]} { lappend register_arrivals $arrival }
}
set register_arrivals [lsort -real $register_arrivals]
if {[llength $register_arrivals]} {
    set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
    puts [format "register median %.1f ps (nominal)" $median]
    foreach row [lsort -index 1 $nominal] {
        lassign $row kind pin_name arrival
        if {$kind ne "memory" || ![string is double -strict $arrival]} continue
        puts [format "memory %-58s %7.1f ps, %+6.1f ps from the median" $pin_name $arrival [expr {$arrival - $median}]]
    }
}

set failures 0
if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] sinks have no clock arrival, such as [lrange $unclocked 0 4]"
    incr failures
}
if {$high < 0} {
    puts "FAIL no sink has a clock arrival"
    exit 1
}
if {$high > $insertion_limit_ps} {
    puts [format "FAIL insertion delay %.1f ps over %.0f ps" $high $insertion_limit_ps]
    incr failures
}
if {$high - $low > $skew_limit_ps} {
    puts [format "FAIL skew %.1f ps over %.0f ps" [expr {$high - $low}] $skew_limit_ps]
    incr failures
}
if {$failures} { exit 1 }
puts [format "PASS insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $high $insertion_limit_ps [expr {$high - $low}] $skew_limit_ps]
