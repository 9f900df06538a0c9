source [file join [file dirname [info script]] read_placed.tcl]
source [file join [file dirname [info script]] read_corner.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]

# TIMING
# The parasitics are read before the constraints, because the port budgets
# take as reference the clock pin at the tree's mean arrival, which the
# constraints find on the wires loaded at the time.
if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    puts "FAIL no extracted parasitics given in CHECK_SPEF"
    exit 1
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# FIGURES
# Setup at the slow corner and hold at the fast one, with the same extraction.
proc figures {kind} {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst > 1e8} {
        puts "FAIL no $kind paths found"
        exit 1
    }
    return [list $worst $total $failing]
}
lassign [figures max] setup_wns setup_tns setup_count
lassign [figures min] hold_wns hold_tns hold_count
puts "routed_timing: $::env(CHECK_DB), corner $corner, $::env(CHECK_SPEF)"
puts [format "routed_timing: corner %s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f hold_tns_ps %.1f hold_failing %d" \
    $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
