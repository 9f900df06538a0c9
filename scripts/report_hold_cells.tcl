set started [clock milliseconds]
source [file join [file dirname [info script]] read_placed.tcl]
source [file join [file dirname [info script]] read_corner.tcl]

# CORNER
# Setup through the hold cells is read at SS, hold at their ends at FF.
if {$corner ni {SS FF}} {
    puts "FAIL hold cells are read at SS or FF, not $corner"
    exit 1
}
set early [expr {$corner eq "FF"}]
set delay_kind [expr {$early ? "min" : "max"}]

# OPTIONS
set cause_limit [expr {[info exists ::env(HOLD_CAUSE_LIMIT)] ? $::env(HOLD_CAUSE_LIMIT) : 2000}]
set spare_margin [expr {[info exists ::env(HOLD_SPARE_MARGIN)] ? $::env(HOLD_SPARE_MARGIN) : 5}]
if {![string is integer -strict $cause_limit] || $cause_limit < 1} {
    puts "FAIL HOLD_CAUSE_LIMIT $cause_limit is not a positive count"
    exit 1
}
if {![string is double -strict $spare_margin]} {
    puts "FAIL HOLD_SPARE_MARGIN $spare_margin is not a number of ps"
    exit 1
}

# TIMING
if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    puts "FAIL no extracted parasitics given in CHECK_SPEF"
    exit 1
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] ..]]
read_sdc $root/constraints/func.sdc
if {![llength [all_clocks]]} {
    puts "FAIL no clock defined by the constraints"
    exit 1
}
set_propagated_clock [all_clocks]
puts "hold_cells: $::env(CHECK_DB), $::env(CHECK_SPEF), corner $corner"

# HELPERS
# Pin properties come in ps. An empty or infinite value means no timed path.
proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

proc pin_named {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}

proc mean {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
    if {![llength $values]} { return "" }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc count_below {values limit} {
    set count 0
    foreach value $values {
        if {$value < $limit} { incr count }
    }
    return $count
}

proc figure {value} {
    if {$value eq ""} { return "--" }
    return [format %.1f $value]
}

proc pattern {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$.*$} $name {} name
    return $name
}

proc module_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return top }
    return [join [lrange $parts 0 end-1] .]
}

proc top_counts {counts limit} {
    return [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 [expr {2 * $limit - 1}]]
}

# HOLD CELLS
# A hold cell is an instance named hold<N> (the hold repair's naming) or hold_branch<N> (the ECO stage's cells on short paths' own branches), on a
# buffer master. Setup repair may have resized one, so any buffer counts.
set dbu [$block getDbUnitsPerMicron]
set hold_cells [dict create]
set misnamed {}
foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold(_branch_?)?[0-9]+$} $name]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend misnamed "$name [get_property $cell ref_name]"
        continue
    }
    set master [[$block findInst $name] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
        puts "FAIL $name has [llength $input] inputs and [llength $output] outputs"
        exit 1
    }
    dict set hold_cells $name [dict create input $input output $output area $area master [get_property $cell ref_name]]
}
puts "hold_cells: found [dict size $hold_cells] (named hold<N> or hold_branch<N>, buffer master)"
set masters [dict create]
dict for {name cell} $hold_cells { dict incr masters [dict get $cell master] }
foreach {master count} [top_counts $masters 100] { puts "hold_cells: master $master $count" }
if {[llength $misnamed]} {
    puts "hold_cells: named as a hold cell but not a buffer, left out: [llength $misnamed] ([lrange $misnamed 0 4])"
}

# PIN KINDS
# A chain whose ends are of several kinds is counted in the first of them in
# this order, since a memory, gate or register pin is where hold is checked
# and logic only passes the need on.
set kinds {memory gate_enable lane_data register_data scan_input logic other branch_only}
set kind_labels {
    memory        "memory input (.u_macro pins)"
    gate_enable   "clock-gate enable (ICG ENA)"
    lane_data     "lane register D (u_predecoder.u_lanes)"
    register_data "other register D"
    scan_input    "scan input (SDFH SI)"
    logic         "combinational logic"
    other         "other pin (port, reset, clock)"
    branch_only   "only another chain's branch"
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return other }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match *.u_macro $name] || [string match fake* $ref]} { return memory }
    if {[string match ICG* $ref]} {
        return [expr {$port eq "ENA" ? "gate_enable" : "other"}]
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        switch -- $port {
            D { return [expr {[string match u_predecoder.u_lanes.* $name] ? "lane_data" : "register_data"}] }
            SI { return scan_input }
            default { return other }
        }
    }
    return logic
}

# DELAY AND NEIGHBOURS
# A cell's delay is its output arrival less its input arrival at the
# corner's own check (min at FF, max at SS), the mean of rise and fall.
set untimed {}
dict for {name cell} $hold_cells {
    set steps {}
    foreach edge {rise fall} {
        set at_input [pin_value [dict get $cell input] arrival_${delay_kind}_$edge]
        set at_output [pin_value [dict get $cell output] arrival_${delay_kind}_$edge]
        if {$at_input ne "" && $at_output ne ""} { lappend steps [expr {$at_output - $at_input}] }
    }
    if {[llength $steps]} {
        dict set hold_cells $name delay [mean $steps]
    } else {
        lappend untimed $name
        dict set hold_cells $name delay 0.0
    }

    set net [get_nets -of_objects [dict get $cell input]]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    set driver ""
    if {[llength $drivers] == 1 && ![get_property [lindex $drivers 0] is_port]} {
        set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    }
    dict set hold_cells $name driver $driver

    # The stage is the cell with the wire into it, what taking it out removes.
    set stage [dict get $hold_cells $name delay]
    if {[llength $drivers] == 1} {
        set wire {}
        foreach edge {rise fall} {
            set at_driver [pin_value [lindex $drivers 0] arrival_${delay_kind}_$edge]
            set at_input [pin_value [dict get $cell input] arrival_${delay_kind}_$edge]
            if {$at_driver ne "" && $at_input ne ""} { lappend wire [expr {$at_input - $at_driver}] }
        }
        if {[llength $wire]} { set stage [expr {$stage + [mean $wire]}] }
    }
    dict set hold_cells $name stage $stage

    set branches {}
    set ends {}
    set net [get_nets -quiet -of_objects [dict get $cell output]]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $hold_cells $load]} {
                lappend branches $load
            } else {
                lappend ends $pin
            }
        }
        lappend ends {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    dict set hold_cells $name branches $branches
    dict set hold_cells $name ends $ends
}
if {[llength $untimed]} {
    puts "hold_cells: no arrival through [llength $untimed] cells, counted with no delay ([lrange $untimed 0 4])"
}

# CHAINS
# A chain starts at a hold cell that no hold cell drives and takes in every
# hold cell below it, so it is a tree where a hold cell drives two. Each end
# keeps the delay of the chain's cells above it.
set chains {}
set chain_of [dict create]
dict for {name cell} $hold_cells {
    if {[dict exists $hold_cells [dict get $cell driver]]} continue
    set members {}
    set end_pins {}
    set queue [list [list $name 0.0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item member above
        if {[dict exists $chain_of $member]} {
            puts "FAIL hold cell $member is reached twice"
            exit 1
        }
        dict set chain_of $member [llength $chains]
        lappend members $member
        set member_cell [dict get $hold_cells $member]
        set below [expr {$above + [dict get $member_cell delay]}]
        foreach pin [dict get $member_cell ends] {
            lappend end_pins [list $pin [pin_kind $pin] $below]
        }
        foreach branch [dict get $member_cell branches] {
            lappend queue [list $branch $below]
        }
    }
    set end_kinds [lsort -unique [lmap end $end_pins { lindex $end 1 }]]
    set kind branch_only
    foreach candidate $kinds {
        if {$candidate in $end_kinds} {
            set kind $candidate
            break
        }
    }
    lappend chains [dict create members $members ends $end_pins kinds $end_kinds kind $kind]
}

# Cells that no chain start reaches can only sit on a loop of hold cells.
set stray {}
dict for {name cell} $hold_cells {
    if {![dict exists $chain_of $name]} { lappend stray $name }
}
if {[llength $stray]} {
    lappend chains [dict create members $stray ends {} kinds {} kind branch_only]
    puts "hold_cells: [llength $stray] hold cells reached from no chain start ([lrange $stray 0 4])"
}

# BY KIND
set totals [dict create]
foreach kind $kinds {
    dict set totals $kind [dict create cells 0 chains 0 ends 0 area 0.0 delay 0.0 longest 0]
}
set mixed [dict create]
set forks 0
set fork_only 0
foreach chain $chains {
    set kind [dict get $chain kind]
    set members [dict get $chain members]
    set row [dict get $totals $kind]
    dict incr row cells [llength $members]
    dict incr row chains
    dict incr row ends [llength [dict get $chain ends]]
    if {[llength $members] > [dict get $row longest]} { dict set row longest [llength $members] }
    foreach member $members {
        set member_cell [dict get $hold_cells $member]
        dict set row area [expr {[dict get $row area] + [dict get $member_cell area]}]
        dict set row delay [expr {[dict get $row delay] + [dict get $member_cell delay]}]
        if {[llength [dict get $member_cell branches]] > 1} {
            incr forks
            if {![llength [dict get $member_cell ends]]} { incr fork_only }
        }
    }
    dict set totals $kind $row
    if {[llength [dict get $chain kinds]] > 1} {
        dict incr mixed "[join [dict get $chain kinds] +] counted as $kind"
    }
}

puts "hold_cells: [llength $chains] chains; $forks hold cells drive two or more hold cells, $fork_only of them drive no other pin"
puts [format "hold_cells: %-40s %6s %6s %6s %8s %10s %10s %7s" kind cells chains ends area_um2 delay_ps per_chain longest]
set sum [dict create cells 0 chains 0 ends 0 area 0.0 delay 0.0]
foreach kind $kinds {
    set row [dict get $totals $kind]
    foreach field {cells chains ends area delay} {
        dict set sum $field [expr {[dict get $sum $field] + [dict get $row $field]}]
    }
    set count [dict get $row chains]
    puts [format "hold_cells: %-40s %6d %6d %6d %8.2f %10.1f %10.1f %7d" [dict get $kind_labels $kind] \
        [dict get $row cells] $count [dict get $row ends] [dict get $row area] [dict get $row delay] \
        [expr {$count ? [dict get $row delay] / $count : 0.0}] [dict get $row longest]]
}
set count [dict get $sum chains]
puts [format "hold_cells: %-40s %6d %6d %6d %8.2f %10.1f %10.1f" total [dict get $sum cells] $count \
    [dict get $sum ends] [dict get $sum area] [dict get $sum delay] [expr {$count ? [dict get $sum delay] / $count : 0.0}]]
puts "hold_cells: delay is the derated $delay_kind arrival step through each cell at $corner; area is master width by height"
puts "hold_cells: a chain with ends of several kinds is counted in the first of them in table order"
dict for {combination count} $mixed {
    puts "hold_cells: mixed chains, $combination: $count"
}
if {[dict get $sum cells] != [dict size $hold_cells]} {
    puts "FAIL the kinds hold [dict get $sum cells] cells, [dict size $hold_cells] were found"
    exit 1
}

# SETUP THROUGH THE CELLS
# The worst setup slack through a hold cell is the slack of its output pin.
if {!$early} {
    set limits {50 25 0}
    set overall [dict create below_50 0 below_25 0 below_0 0 no_path 0]
    set tight_ends [dict create]
    puts [format "hold_cells: %-40s %6s %8s %8s %8s %8s %8s %8s" kind cells worst median below_50 below_25 below_0 no_path]
    foreach kind $kinds {
        set slacks {}
        set counts [dict create below_50 0 below_25 0 below_0 0 no_path 0]
        set cells 0
        foreach chain $chains {
            if {[dict get $chain kind] ne $kind} continue
            set tight 0
            foreach member [dict get $chain members] {
                incr cells
                set slack [pin_value [dict get $hold_cells $member output] slack_max]
                if {$slack eq ""} {
                    dict incr counts no_path
                    continue
                }
                lappend slacks $slack
                foreach limit $limits {
                    if {$slack < $limit} { dict incr counts below_$limit }
                }
                if {$slack < 50} { incr tight }
            }
            if {$tight} {
                set end [lindex [dict get $chain ends] 0 0]
                if {$end eq ""} {
                    set place "no end"
                } elseif {[get_property $end is_port]} {
                    set place "port [get_full_name $end]"
                } else {
                    set place [pattern [get_full_name [get_cells -of_objects $end]]]
                }
                dict incr tight_ends $place $tight
            }
        }
        dict for {key count} $counts { dict incr overall $key $count }
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
        puts [format "hold_cells: %-40s %6d %8s %8s %8d %8d %8d %8d" [dict get $kind_labels $kind] $cells \
            [figure $worst] [figure [median $slacks]] \
            [dict get $counts below_50] [dict get $counts below_25] [dict get $counts below_0] [dict get $counts no_path]]
    }
    puts [format "hold_cells: setup slack below 50 ps through %d hold cells, below 25 ps %d, below 0 %d; no setup path through %d" \
        [dict get $overall below_50] [dict get $overall below_25] [dict get $overall below_0] [dict get $overall no_path]]
    foreach {place count} [top_counts $tight_ends 8] {
        puts "hold_cells: below 50 ps, $count cells in chains ending at $place"
    }
    set tight_cells [dict get $overall below_50]
}

# HOLD AT THE CHAIN ENDS
# The bare slack is an end's hold slack less the chain delay above it. It
# keeps the wires and loads as they are, so it is an estimate.
if {$early} {
    puts [format "hold_cells: %-40s %6s %8s %8s %8s %8s %8s %8s" kind ends worst median below_10 below_20 bare_med bare_neg]
    foreach kind $kinds {
        set slacks {}
        set bare {}
        set ends 0
        foreach chain $chains {
            if {[dict get $chain kind] ne $kind} continue
            foreach end [dict get $chain ends] {
                lassign $end pin pin_kind above
                incr ends
                set slack [pin_value $pin slack_min]
                if {$slack eq ""} continue
                lappend slacks $slack
                lappend bare [expr {$slack - $above}]
            }
        }
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
        puts [format "hold_cells: %-40s %6d %8s %8s %8d %8d %8s %8d" [dict get $kind_labels $kind] $ends \
            [figure $worst] [figure [median $slacks]] [count_below $slacks 10] [count_below $slacks 20] \
            [figure [median $bare]] [count_below $bare 0]]
    }
    puts "hold_cells: bare is the end's hold slack less the chain delay above it"
}

# CAUSES
# At FF the worst hold path of every chain end is traced, up to
# HOLD_CAUSE_LIMIT ends of a kind taken evenly. HOLD_CAUSES=0 leaves it out.
set do_causes [expr {$early && (![info exists ::env(HOLD_CAUSES)] || $::env(HOLD_CAUSES) ne "0")}]

# The clock path of a pin lists the tree cells from its driver up to the
# clock port, through buffers, inverters and clock gates.
set tree_cache [dict create]
proc clock_path {clock_pin} {
    global tree_cache
    set net [get_nets -of_objects $clock_pin]
    set key [get_full_name $net]
    if {[dict exists $tree_cache $key]} { return [dict get $tree_cache $key] }
    set path {}
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    while {[llength $driver] == 1 && [llength $path] < 64} {
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        set gate [string match ICG* [get_property $cell ref_name]]
        if {!$gate && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} break
        lappend path [list [get_full_name $cell] $cell $gate]
        set input [expr {$gate ? [pin_named $cell CLK] : [get_pins -of_objects $cell -filter "direction == input"]}]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    dict set tree_cache $key $path
    return $path
}

proc first_gate {path} {
    foreach node $path {
        if {[lindex $node 2]} { return $node }
    }
    return ""
}

# A clock gate's clock pin is no register clock, so it is found by name.
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    if {[string match ICG* [get_property $cell ref_name]]} { return [pin_named $cell CLK] }
    return ""
}

proc bin {value edges} {
    set low ""
    foreach edge $edges {
        if {$value < $edge} {
            return [expr {$low eq "" ? "<$edge" : "$low..$edge"}]
        }
        set low $edge
    }
    return ">=$low"
}

proc depth_bin {count} {
    if {$count < 2} { return $count }
    if {$count < 4} { return 2-3 }
    if {$count < 8} { return 4-7 }
    return 8+
}

proc index_step {launch capture} {
    set from [regexp -all -inline {\[[0-9]+\]} $launch]
    set to [regexp -all -inline {\[[0-9]+\]} $capture]
    if {[llength $from] != [llength $to] || [pattern $launch] ne [pattern $capture]} { return "" }
    set steps {}
    foreach a $from b $to {
        set step [expr {[string trim $b {[]}] - [string trim $a {[]}]}]
        if {$step > 0} { set step +$step }
        lappend steps $step
    }
    return [join $steps ,]
}

proc print_tally {label title counts {limit 0}} {
    if {$limit} {
        foreach {key count} [top_counts $counts $limit] {
            puts "hold_cells: causes, $label: $title $count: $key"
        }
        return
    }
    set parts {}
    foreach {key count} [lsort -stride 2 -index 0 -dictionary $counts] {
        lappend parts "$key: $count"
    }
    puts "hold_cells: causes, $label: $title: [join $parts {, }]"
}

if {$do_causes} {
    # register clock arrivals
    set register_late {}
    set register_early {}
    foreach cell [get_cells *] {
        if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} continue
        set clock_pin [clock_pin_of $cell]
        if {$clock_pin eq ""} continue
        set late [pin_value $clock_pin arrival_max_rise]
        set first [pin_value $clock_pin arrival_min_rise]
        if {$late ne ""} { lappend register_late $late }
        if {$first ne ""} { lappend register_early $first }
    }
    if {![llength $register_late]} {
        puts "FAIL no register clock pin has an arrival"
        exit 1
    }
    puts [format "hold_cells: causes, register clock pins: %d, early median %.1f ps, late median %.1f ps (%.1f to %.1f)" \
        [llength $register_late] [median $register_early] [median $register_late] \
        [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late]]

    set csv ""
    if {[info exists ::env(HOLD_CAUSE_CSV)] && $::env(HOLD_CAUSE_CSV) ne ""} {
        set csv [open $::env(HOLD_CAUSE_CSV) w]
        puts $csv "kind,end_pin,launch,capture,launch_early_ps,capture_late_ps,crpr_ps,skew_ps,launch_leaf,capture_leaf,launch_gate,capture_gate,same_leaf,same_gate,needed_ps,own_ps,hold_cells_ps,cells,logic_gates"
    }

    foreach kind {lane_data register_data logic memory scan_input gate_enable} {
        set pins {}
        foreach chain $chains {
            if {[dict get $chain kind] ne $kind} continue
            foreach end [dict get $chain ends] {
                if {[lindex $end 1] eq $kind} { lappend pins [lindex $end 0] }
            }
        }
        if {![llength $pins]} continue
        set sampled $pins
        if {[llength $pins] > $cause_limit} {
            set sampled {}
            for {set index 0} {$index < $cause_limit} {incr index} {
                lappend sampled [lindex $pins [expr {$index * [llength $pins] / $cause_limit}]]
            }
        }
        set label [dict get $kind_labels $kind]

        array unset tally
        foreach key {skew depth logic_depth shortfall divergence module_pairs register_pairs gate_pairs steps leaf gate short_gate port_pairs path_ends} {
            set tally($key) [dict create]
        }
        array unset figures
        foreach key {skew late_skew spread crpr hold_time needed own hold_delay launch capture above_gates in_gates below_gates port_arrival port_capture short_skew short_own} {
            set figures($key) {}
        }
        set memories [dict create]
        set traced 0
        set no_path 0
        foreach pin $sampled {
            set through [expr {$kind eq "logic" ? "-through" : "-to"}]
            set path_end [lindex [find_timing_paths -path_delay min $through $pin -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq "" || [$path_end is_unconstrained]} {
                incr no_path
                continue
            }
            set points [get_property $path_end points]
            set start [get_property [lindex $points 0] pin]
            set end [get_property [lindex $points end] pin]
            set end_arrival [get_property [lindex $points end] arrival]
            set required [sta::time_sta_ui [$path_end data_required_time]]
            set capture_cell [get_cells -of_objects $end]
            set capture_name [get_full_name $capture_cell]
            set capture_clock [clock_pin_of $capture_cell]
            if {$capture_clock eq ""} {
                incr no_path
                continue
            }
            set capture_late [pin_value $capture_clock arrival_max_rise]
            dict incr tally(path_ends) [pin_kind $end]

            # hold cells and other cells on the path
            set hold_delay 0.0
            set cells 0
            set logic_cells 0
            set previous [get_property [lindex $points 0] arrival]
            foreach point [lrange $points 1 end] {
                set point_pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set step [expr {$arrival - $previous}]
                set previous $arrival
                if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
                set cell [get_cells -of_objects $point_pin]
                if {[dict exists $hold_cells [get_full_name $cell]]} {
                    set hold_delay [expr {$hold_delay + $step}]
                    continue
                }
                incr cells
                set lib_cell [get_lib_cells -of_objects $cell]
                if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} { incr logic_cells }
            }

            if {[get_property $start is_port]} {
                lappend figures(port_arrival) [get_property [lindex $points 0] arrival]
                lappend figures(port_capture) $capture_late
                dict incr tally(port_pairs) "[pattern [get_full_name $start]] -> [pattern [module_of $capture_name]]"
                continue
            }
            set launch_cell [get_cells -of_objects $start]
            set launch_clock [clock_pin_of $launch_cell]
            if {$launch_clock eq ""} {
                incr no_path
                continue
            }
            set launch_early [pin_value $launch_clock arrival_min_rise]
            set launch_late [pin_value $launch_clock arrival_max_rise]
            if {$launch_early eq "" || $launch_late eq "" || $capture_late eq ""} {
                incr no_path
                continue
            }
            incr traced

            # skew and delay budget
            set crpr [expr {abs([sta::time_sta_ui [$path_end check_crpr]])}]
            set skew [expr {$capture_late - $launch_early - $crpr}]
            set needed [expr {$required - $launch_early}]
            set own [expr {$end_arrival - $launch_early - $hold_delay}]
            lappend figures(skew) $skew
            lappend figures(late_skew) [expr {$capture_late - $launch_late}]
            lappend figures(spread) [expr {$launch_late - $launch_early - $crpr}]
            lappend figures(crpr) $crpr
            lappend figures(hold_time) [sta::time_sta_ui [$path_end margin]]
            lappend figures(needed) $needed
            lappend figures(own) $own
            lappend figures(hold_delay) $hold_delay
            lappend figures(launch) $launch_early
            lappend figures(capture) $capture_late
            dict incr tally(skew) [bin $skew {0 10 20 30 40 50}]
            dict incr tally(shortfall) [bin [expr {$needed - $own}] {0 10 20 30 40 60}]
            dict incr tally(depth) [depth_bin $cells]
            dict incr tally(logic_depth) [depth_bin $logic_cells]

            # clock branches
            set launch_path [clock_path $launch_clock]
            set capture_path [clock_path $capture_clock]
            set launch_names [lmap node $launch_path { lindex $node 0 }]
            set capture_names [lmap node $capture_path { lindex $node 0 }]
            set same_leaf [expr {[lindex $launch_names 0] eq [lindex $capture_names 0]}]
            dict incr tally(leaf) [expr {$same_leaf ? "same leaf" : "other leaves"}]
            set launch_gate [first_gate $launch_path]
            set capture_gate [first_gate $capture_path]
            set launch_gate_name [expr {$launch_gate eq "" ? "none" : [lindex $launch_gate 0]}]
            set capture_gate_name [expr {$capture_gate eq "" ? "none" : [lindex $capture_gate 0]}]
            if {$launch_gate eq "" && $capture_gate eq ""} {
                set gate_relation "both ungated"
            } elseif {$launch_gate_name eq $capture_gate_name} {
                set gate_relation "same gate"
            } elseif {$launch_gate eq "" || $capture_gate eq ""} {
                set gate_relation "one side gated"
            } else {
                set gate_relation "other gates"
            }
            dict incr tally(gate) $gate_relation
            dict incr tally(gate_pairs) "[pattern $launch_gate_name] -> [pattern $capture_gate_name]"
            set shared "clock port"
            set stages [llength $launch_names]
            set index 0
            foreach name $launch_names {
                if {$name in $capture_names} {
                    set shared [pattern $name]
                    set stages $index
                    break
                }
                incr index
            }
            dict incr tally(divergence) "$shared, launch $stages stages below"
            if {$needed > $own} {
                lappend figures(short_skew) $skew
                lappend figures(short_own) $own
                dict incr tally(short_gate) $gate_relation
            }

            # The late skew between two gated branches is split above, in
            # and below the gates.
            if {$gate_relation eq "other gates"} {
                set arrivals {}
                foreach gate [list $launch_gate $capture_gate] {
                    set cell [lindex $gate 1]
                    lappend arrivals [pin_value [pin_named $cell CLK] arrival_max_rise] [pin_value [pin_named $cell GCLK] arrival_max_rise]
                }
                lassign $arrivals launch_in launch_out capture_in capture_out
                if {"" ni $arrivals} {
                    lappend figures(above_gates) [expr {$capture_in - $launch_in}]
                    lappend figures(in_gates) [expr {($capture_out - $capture_in) - ($launch_out - $launch_in)}]
                    lappend figures(below_gates) [expr {($capture_late - $capture_out) - ($launch_late - $launch_out)}]
                }
            }

            # modules and registers
            set launch_name [get_full_name $launch_cell]
            set launch_module [module_of $launch_name]
            set capture_module [module_of $capture_name]
            if {$launch_module eq $capture_module} {
                dict incr tally(module_pairs) "[pattern $launch_module] (same instance)"
            } else {
                dict incr tally(module_pairs) "[pattern $launch_module] -> [pattern $capture_module]"
                set step [index_step $launch_module $capture_module]
                if {$step ne ""} { dict incr tally(steps) "[pattern $launch_module], index step $step" }
            }
            dict incr tally(register_pairs) "[pattern [lindex [split $launch_name .] end]] -> [pattern [lindex [split $capture_name .] end]]"
            if {[string match *.u_macro $capture_name]} {
                dict lappend memories $capture_name [list $capture_late $launch_early]
            }
            if {$csv ne ""} {
                puts $csv [join [list $kind [get_full_name $pin] $launch_name $capture_name \
                    [format %.1f $launch_early] [format %.1f $capture_late] [format %.1f $crpr] [format %.1f $skew] \
                    [lindex $launch_names 0] [lindex $capture_names 0] $launch_gate_name $capture_gate_name \
                    $same_leaf [expr {$launch_gate_name eq $capture_gate_name}] \
                    [format %.1f $needed] [format %.1f $own] [format %.1f $hold_delay] $cells $logic_cells] ,]
            }
        }

        # SUMMARY OF THE KIND
        puts "hold_cells: causes, $label: [llength $sampled] of [llength $pins] ends traced, $traced launched by a register, [llength $figures(port_arrival)] by a port, $no_path with no clocked hold path"
        if {[llength $figures(port_arrival)]} {
            puts [format "hold_cells: causes, %s: port launches at %.1f ps on mean, their capture clock at %.1f ps" \
                $label [mean $figures(port_arrival)] [mean $figures(port_capture)]]
            print_tally $label "port pair" $tally(port_pairs) 3
        }
        if {!$traced} continue
        puts [format "hold_cells: causes, %s: launch clock %.1f ps early, capture clock %.1f ps late, on mean" \
            $label [mean $figures(launch)] [mean $figures(capture)]]
        puts [format "hold_cells: causes, %s: skew to cover %.1f ps mean (median %.1f, max %.1f) = late-late skew %.1f + derate spread %.1f, after %.1f of crpr" \
            $label [mean $figures(skew)] [median $figures(skew)] [tcl::mathfunc::max {*}$figures(skew)] \
            [mean $figures(late_skew)] [mean $figures(spread)] [mean $figures(crpr)]]
        puts [format "hold_cells: causes, %s: data delay needed %.1f ps mean (skew, uncertainty, hold time %.1f), own delay %.1f (median %.1f), hold cells %.1f" \
            $label [mean $figures(needed)] [mean $figures(hold_time)] [mean $figures(own)] [median $figures(own)] [mean $figures(hold_delay)]]
        if {[llength $figures(short_skew)]} {
            puts [format "hold_cells: causes, %s: %d paths short without their hold cells, skew %.1f ps and own delay %.1f ps on mean" \
                $label [llength $figures(short_skew)] [mean $figures(short_skew)] [mean $figures(short_own)]]
            print_tally $label "gate, short paths" $tally(short_gate)
        }
        if {[llength $figures(above_gates)]} {
            puts [format "hold_cells: causes, %s: late skew between two gates (%d paths): %.1f ps above the gates, %.1f in them, %.1f below" \
                $label [llength $figures(above_gates)] [mean $figures(above_gates)] [mean $figures(in_gates)] [mean $figures(below_gates)]]
        }
        print_tally $label "skew to cover ps" $tally(skew)
        print_tally $label "shortfall without hold cells ps" $tally(shortfall)
        print_tally $label "path ends at" $tally(path_ends)
        print_tally $label "leaf" $tally(leaf)
        print_tally $label "gate" $tally(gate)
        print_tally $label "cells on the path, hold cells aside" $tally(depth)
        print_tally $label "logic gates on the path" $tally(logic_depth)
        print_tally $label "branches part at" $tally(divergence) 5
        print_tally $label "module pair" $tally(module_pairs) 5
        print_tally $label "module step" $tally(steps) 3
        print_tally $label "register pair" $tally(register_pairs) 5
        print_tally $label "gate pair" $tally(gate_pairs) 5
        dict for {memory rows} $memories {
            set launches [lmap row $rows { lindex $row 1 }]
            puts [format "hold_cells: causes, %s: %s clock %.1f ps late, %d ends launched at %.1f ps early on mean (%.1f to %.1f)" \
                $label $memory [lindex $rows 0 0] [llength $rows] [mean $launches] \
                [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]]
        }
    }
    if {$csv ne ""} { close $csv }
}

# SPARE CELLS
# At FF the cells that hold no end below the margin (HOLD_SPARE_MARGIN, 5 ps
# by default) are proposed chain by chain, smallest stage first, from the end
# slacks. Chains in series share one path, so the proposal is then timed: the
# proposed cells and the wires into them get an early derate of zero, and
# every proposed cell on a path left below the margin is put back, until no
# such path remains. Wires that would join are not modelled.
if {$early} {
    set proposed [dict create]
    foreach chain $chains {
        set budget [dict create]
        set usable [llength [dict get $chain ends]]
        foreach end [dict get $chain ends] {
            set slack [pin_value [lindex $end 0] slack_min]
            if {$slack eq ""} { set usable 0 }
            dict set budget [lindex $end 0] [expr {$slack eq "" ? 0.0 : $slack - $spare_margin}]
        }
        if {!$usable} continue
        set below [dict create]
        foreach member [lreverse [dict get $chain members]] {
            set member_cell [dict get $hold_cells $member]
            set pins [dict get $member_cell ends]
            foreach branch [dict get $member_cell branches] {
                lappend pins {*}[dict get $below $branch]
            }
            dict set below $member $pins
        }
        set order [lsort -real -index 1 [lmap member [dict get $chain members] {
            list $member [dict get $hold_cells $member stage]
        }]]
        foreach item $order {
            lassign $item member delay
            set fits 1
            foreach pin [dict get $below $member] {
                if {[dict get $budget $pin] < $delay} { set fits 0 }
            }
            if {!$fits} continue
            foreach pin [dict get $below $member] {
                dict set budget $pin [expr {[dict get $budget $pin] - $delay}]
            }
            dict set proposed $member [dict get $chain kind]
        }
    }

    # The derates to put back are those of the constraints.
    set sdc_text [read [set sdc_file [open $root/constraints/func.sdc]]]
    close $sdc_file
    if {![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} $sdc_text -> cell_derate] ||
        ![regexp -line {^set_timing_derate -early -net_delay ([0-9.]+)$} $sdc_text -> net_derate]} {
        puts "FAIL no early cell and net derates found in the constraints"
        exit 1
    }
    proc set_stage_derate {name cell_value net_value} {
        global hold_cells
        set_timing_derate -early -cell_delay $cell_value [get_cells $name]
        set_timing_derate -early -net_delay $net_value [get_nets -of_objects [dict get $hold_cells $name input]]
    }
    set spare $proposed
    dict for {name kind} $spare { set_stage_derate $name 0.0 0.0 }
    set put_back 0
    for {set round 1} {$round <= 20} {incr round} {
        set restore [dict create]
        foreach path_end [find_timing_paths -path_delay min -slack_max $spare_margin -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set point_pin [get_property $point pin]
                if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
                set name [get_full_name [get_cells -of_objects $point_pin]]
                if {[dict exists $spare $name]} { dict set restore $name 1 }
            }
        }
        if {![dict size $restore]} break
        foreach name [dict keys $restore] {
            set_stage_derate $name $cell_derate $net_derate
            dict unset spare $name
            incr put_back
        }
    }
    if {[dict size $restore]} {
        puts "FAIL spare cells still leave paths below $spare_margin ps after 20 rounds"
        exit 1
    }
    set parts {}
    foreach kind $kinds {
        set count [llength [lsearch -all -exact [dict values $spare] $kind]]
        if {$count} { lappend parts "$kind $count" }
    }
    puts "hold_cells: spare at a $spare_margin ps hold margin: [dict size $proposed] proposed from the end slacks, $put_back put back after timing, [dict size $spare] left ([join $parts {, }])"
    puts [format "hold_cells: hold WNS %.1f ps with the spare cells at zero delay, %d cells would remain" \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[dict size $hold_cells] - [dict size $spare]}]]
    if {[info exists ::env(HOLD_SPARE_LIST)] && $::env(HOLD_SPARE_LIST) ne ""} {
        set list_file [open $::env(HOLD_SPARE_LIST) w]
        puts $list_file [join [lsort -dictionary [dict keys $spare]] \n]
        close $list_file
    }
}

puts [format "hold_cells: run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# TARGETS
# At most HOLD_CELLS_MAX hold cells (3,000) and, at SS, none on a path with
# less than 50 ps of setup slack. A negative run sets a count that the layout
# cannot meet.
set cells_max [expr {[info exists ::env(HOLD_CELLS_MAX)] ? $::env(HOLD_CELLS_MAX) : 3000}]
set verdicts {}
if {[dict size $hold_cells] > $cells_max} {
    lappend verdicts "FAIL [dict size $hold_cells] hold cells, at most $cells_max"
}
if {[info exists tight_cells] && $tight_cells > 0} {
    lappend verdicts "FAIL $tight_cells hold cells on paths with less than 50 ps of setup slack at SS"
}
foreach verdict $verdicts { puts $verdict }
if {[llength $verdicts]} { exit 1 }
puts [format "PASS %d hold cells, at most %d%s" [dict size $hold_cells] $cells_max \
    [expr {[info exists tight_cells] ? ", none on a path under 50 ps of setup slack" : ""}]]
