set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set reports $::env(REPORT_DIR)

# SLOW CORNER
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(CISTUS_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SUMMARY
set summary [open $reports/place_summary.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]

set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
puts $summary "cells $cells"
puts $summary [format "slvt_share %.3f" [expr {$slvt / double($cells)}]]
puts $summary [format "cell_area_um2 %.0f" $area]
puts $summary [format "core_area_um2 %.0f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]

# WORST PATH BY UNIT
# A unit is the instance path down to the second level in the pre-decoder and
# the first elsewhere. Units within 100 ps of failing are listed too.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[lindex $parts 0] eq "u_predecoder" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 100] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set unit [unit_of $end]
    dict incr failing $unit [expr {$slack < 0}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $start $end]
    }
}
puts $summary "\nunit failing_endpoints worst_slack_ps startpoint endpoint"
foreach unit [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
    lassign [dict get $worst $unit] slack start end
    puts $summary [format "%s %d %.1f %s %s" $unit [dict get $failing $unit] $slack $start $end]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
