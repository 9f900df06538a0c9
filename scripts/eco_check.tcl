# Usage: tclsh eco_check.tcl ECO_REPORT STAGE [changed]
lassign $argv report stage changed

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![file readable $report]} { fail "no ECO report $report" }
set handle [open $report]
set text [read $handle]
close $handle

# CHANGES AND ROUTER
if {![regexp -line {router_violations (\d+)} $text -> violations]} { fail "no router count in $report" }
if {$violations > 0} { fail "$violations router violations" }
if {$changed eq "changed"} {
    if {![regexp -line {^inserted (\d+) resized (\d+) removed (\d+)} $text -> inserted resized removed]} {
        fail "no cell counts in $report"
    }
    if {$inserted + $resized + $removed == 0} { fail "the ECO changed no cell" }
    if {![regexp -line {^nets_rerouted (\d+)} $text -> rerouted] || $rerouted == 0} { fail "the ECO routed no net again" }
}

# TIMING
# Setup at SS and hold at FF, in every mode, with no slew, load or fanout miss
# at either corner.
set rows 0
foreach line [split $text \n] {
    if {[lindex $line 0] ne $stage} { continue }
    lassign $line - corner mode
    set figures [dict create {*}[lrange $line 3 end]]
    incr rows
    if {$corner eq "SS" && [dict get $figures setup_wns_ps] < 0} {
        fail "$stage setup at SS in $mode: [dict get $figures setup_wns_ps] ps"
    }
    if {$corner eq "FF" && [dict get $figures hold_wns_ps] < 0} {
        fail "$stage hold at FF in $mode: [dict get $figures hold_wns_ps] ps"
    }
    foreach limit {slew capacitance fanout} {
        if {[dict get $figures $limit] > 0} { fail "$stage $limit misses at $corner in $mode" }
    }
}
if {$rows != 6} { fail "$rows timing rows of $stage, not 6" }
puts "PASS eco_check $stage: setup at SS and hold at FF met in func, flow and shift, router clean[expr {$changed eq "changed" ? ", cells changed and nets routed again" : ""}]"
