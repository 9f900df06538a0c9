# Usage: tclsh route_gate.tcl DRC_REPORT SS_TIMING_LOG FF_TIMING_LOG PENDING
lassign $argv drc_report slow_log fast_log pending_file

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# OPEN ITEMS
set pending {}
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} { lappend pending $key }
    }
    close $handle
}

# ROUTER VIOLATIONS
if {![file readable $drc_report]} { fail "no router report $drc_report" }
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# TIMING
proc figure {log corner name} {
    if {![file readable $log]} { fail "no timing log $log" }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp "routed_timing: corner $corner .*$name (\\S+)" $text -> value]} {
        fail "no $name at $corner in $log"
    }
    if {![string is double -strict $value]} { fail "unreadable $name '$value' in $log" }
    return $value
}
set setup_wns [figure $slow_log SS setup_wns_ps]
set setup_failing [figure $slow_log SS setup_failing]
set hold_wns [figure $fast_log FF hold_wns_ps]
set hold_failing [figure $fast_log FF hold_failing]

puts [format "route_gate: router violations %d, setup WNS %.1f ps at SS (%d ends), hold WNS %.1f ps at FF (%d ends)" \
    $violations $setup_wns $setup_failing $hold_wns $hold_failing]
set failures 0
foreach {bad key text} [list \
    [expr {$violations > 0}] route_drc "$violations router violations" \
    [expr {$setup_wns < 0}] route_setup "setup WNS $setup_wns ps at SS" \
    [expr {$hold_wns < 0}] route_hold "hold WNS $hold_wns ps at FF"] {
    if {!$bad} continue
    if {$key in $pending} {
        puts "LISTED $text (signoff/pending: $key)"
    } else {
        puts "FAIL $text, not listed in signoff/pending"
        incr failures
    }
}
foreach key {route_drc route_setup route_hold} {
    if {$key in $pending} {
        set still [dict get [dict create route_drc [expr {$violations > 0}] route_setup [expr {$setup_wns < 0}] route_hold [expr {$hold_wns < 0}]] $key]
        if {!$still} {
            puts "FAIL signoff/pending lists $key, which no longer fails"
            incr failures
        }
    }
}
if {$failures} { exit 1 }
puts "PASS routed design within the listed misses"
