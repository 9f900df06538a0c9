source [file join [file dirname [info script]] read_placed.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set limit_ps 107.0

# A negative run sets a limit that the design cannot meet.
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit_ps $::env(CHECK_LIMIT)
}

# SLOW CORNER
source [file join [file dirname [info script]] read_corner.tcl]
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# WORST PATH INTO EACH STAGE
# Stages are found by the register name prefixes of the lane pipeline.
set stages {
    OP   u_predecoder.u_lanes.*.op_*
    MUL1 u_predecoder.u_lanes.*.mul1_*
    MUL2 u_predecoder.u_lanes.*.mul2_*
    ACC  u_predecoder.u_lanes.*.acc_*
    RQ1  u_predecoder.u_requantize.rq1_*
    WR   u_predecoder.u_requantize.wr_*
}
set period [get_property [get_clocks core_clk] period]
set failures 0

# EVERY REGISTER OF THE LANE PIPELINE IN A STAGE
# The lane pipeline is every flip-flop of the lane array, the partial-sum
# buffer and the requantizer. Each must match the pattern of exactly one
# stage, so that no register is left out of the balance.
set pipeline_units {u_predecoder.u_lanes. u_predecoder.u_partial_sums. u_predecoder.u_requantize.}
set pipeline_registers 0
set unstaged {}
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set inside 0
    foreach unit $pipeline_units {
        if {[string first $unit $name] == 0} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    incr pipeline_registers
    set matches {}
    foreach {stage pattern} $stages {
        if {[string match $pattern $name]} {
            lappend matches $stage
        }
    }
    if {[llength $matches] != 1} {
        lappend unstaged [list $name $matches]
    }
}
puts "stage_balance_registers: $pipeline_registers registers of the lane pipeline, [llength $unstaged] in no single stage"
if {$pipeline_registers == 0} {
    puts "FAIL no register of the lane pipeline found"
    incr failures
}
# The first 20 are named; the count covers them all.
foreach item [lrange $unstaged 0 19] {
    lassign $item name matches
    if {[llength $matches] == 0} {
        puts "FAIL register $name of the lane pipeline falls in no stage"
    } else {
        puts "FAIL register $name of the lane pipeline falls in stages $matches"
    }
}
if {[llength $unstaged] > 20} {
    puts "FAIL [expr {[llength $unstaged] - 20}] more registers of the lane pipeline fall in no single stage"
}
incr failures [llength $unstaged]
set rows {}
foreach {stage pattern} $stages {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins] == 0} {
        puts "FAIL stage $stage: no register input matches $pattern"
        incr failures
        continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts "FAIL stage $stage: [llength $pins] register inputs but no timed path"
        incr failures
        continue
    }
    set arrival [get_property [lindex [get_property $worst points] end] arrival]
    lappend rows [list $stage [llength $pins] $arrival [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# REPORT
puts "stage_balance: $::env(CHECK_DB), SS, clock period [format %.0f $period] ps"
puts [format "%-5s %6s %12s %10s  %s" stage inputs arrival_ps slack_ps "startpoint -> endpoint"]
foreach row $rows {
    lassign $row stage count arrival slack start end
    puts [format "%-5s %6d %12.1f %10.1f  %s -> %s" $stage $count $arrival $slack $start $end]
}
if {$failures || [llength $rows] != [llength $stages] / 2} {
    puts "FAIL $failures registers or stages could not be measured"
    exit 1
}

# SPREAD
# The spread is taken on slack, so that a stage ending on a slower setup arc is not favoured.
set slacks [lsort -real [lmap row $rows {lindex $row 3}]]
set arrivals [lsort -real [lmap row $rows {lindex $row 2}]]
set spread [expr {[lindex $slacks end] - [lindex $slacks 0]}]
puts [format "arrival spread %.1f ps" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts [format "slack spread %.1f ps, from %.1f to %.1f ps" $spread [lindex $slacks 0] [lindex $slacks end]]
if {$spread > $limit_ps} {
    puts [format "FAIL stages spread over %.1f ps, limit %.0f ps" $spread $limit_ps]
    exit 1
}
puts [format "PASS stages within %.1f ps, limit %.0f ps" $spread $limit_ps]
