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
# Stages are found by register name, in the order of the pre-decoder
# chapter, section Lane pipeline, counted from the last operand read at R.
# A stage may hold several patterns; a register name matches one of them.
#   OP    R+1  operand registers, and the result tags loaded with the last
#              operand (last_site_valid, done_layer, done_row, done_column)
#   MUL1  R+2  partial products reduced to sum and carry
#   MUL2  R+3  the product
#   ACC   R+4  accumulator, and the done flag and its select copies
#   RQ1   R+5  site select and bias add (layer 3 at R+7, behind the buffer)
#   WR    R+6  the written word, its layer flags and write address
#   PSB   R+5  layer 3: the partial-sum buffer's input registers
#   SUM   R+6  layer 3: the buffer's entries, their written flags and the
#              drain registers
#   FLIP  R+8  layer 3: the flip registers
set stage_patterns {
    OP   {u_predecoder.u_lanes.*.op_* u_predecoder.u_lanes.*.last_site_valid*
          u_predecoder.u_lanes.*.done_layer* u_predecoder.u_lanes.*.done_row*
          u_predecoder.u_lanes.*.done_column* u_predecoder.u_lanes.*.done_stamp*}
    MUL1 {u_predecoder.u_lanes.*.mul1_*}
    MUL2 {u_predecoder.u_lanes.*.mul2_*}
    ACC  {u_predecoder.u_lanes.*.acc_* u_predecoder.u_lanes.*.done$* u_predecoder.u_lanes.*.done\[*
          u_predecoder.u_lanes.*.done_lanes*}
    RQ1  {u_predecoder.u_requantize.rq1_*}
    WR   {u_predecoder.u_requantize.wr_* u_predecoder.u_requantize.address_restart*}
    PSB  {u_predecoder.u_partial_sums.psb_*}
    SUM  {u_predecoder.u_partial_sums.*.stored* u_predecoder.u_partial_sums.touched*
          u_predecoder.u_partial_sums.drain_*}
    FLIP {u_predecoder.u_requantize.flips_x* u_predecoder.u_requantize.flips_z*}
}
# A negative run leaves one stage out, so that its registers fall in no stage.
if {[info exists ::env(CHECK_DROP_STAGE)]} {
    if {![dict exists $stage_patterns $::env(CHECK_DROP_STAGE)]} {
        puts "FAIL unknown stage $::env(CHECK_DROP_STAGE)"
        exit 1
    }
    dict unset stage_patterns $::env(CHECK_DROP_STAGE)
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
set stage_pins [dict map {stage patterns} $stage_patterns {list}]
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
    dict for {stage patterns} $stage_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend matches $stage
                break
            }
        }
    }
    if {[llength $matches] != 1} {
        lappend unstaged [list $name $matches]
        continue
    }
    set data ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set data $pin
        }
    }
    if {$data eq ""} {
        puts "FAIL register $name has no D pin"
        incr failures
        continue
    }
    dict lappend stage_pins [lindex $matches 0] $data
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
dict for {stage pins} $stage_pins {
    if {[llength $pins] == 0} {
        puts "FAIL stage $stage: no register matches [dict get $stage_patterns $stage]"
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
if {$failures || [llength $rows] != [dict size $stage_patterns]} {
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
