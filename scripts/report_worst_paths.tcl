source [file join [file dirname [info script]] read_placed.tcl]
source [file join [file dirname [info script]] read_corner.tcl]

# CORNER AND CHECK
set checks [dict create SS {max setup} FF {min hold}]
if {![dict exists $checks $corner]} {
    puts "FAIL no path check at corner $corner: setup is read at SS and hold at FF"
    exit 1
}
lassign [dict get $checks $corner] kind check

# TIMING
# The parasitics come before the constraints, as in the routed-design report,
# since the port budgets count from the mean clock arrival on the wires loaded.
if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    puts "FAIL no extracted parasitics given in CHECK_SPEF"
    exit 1
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] ..]]
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# EXCERPTS
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc gates {pins} {
    set found {}
    foreach pin [lreverse $pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $inst]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            lappend found [get_full_name $inst]
        }
    }
    if {![llength $found]} {
        return "no gate"
    }
    return "through [join $found {, }]"
}

proc excerpt {label path_end kind check} {
    if {[$path_end is_unconstrained]} {
        puts "FAIL $label is unconstrained"
        exit 1
    }
    set points [get_property $path_end points]
    if {![llength $points]} {
        puts "FAIL $label has no points"
        exit 1
    }
    set start [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] pin]
    set end_arrival [get_property [lindex $points end] arrival]
    puts [format "%s: slack %.1f ps" $label [get_property $path_end slack]]
    puts "  from [get_full_name $start]"
    puts "  to   [get_full_name $end]"

    # The path keeps no arrival for the clock pin of its start register, so the
    # launching edge is taken as the one that arrives last before the output.
    set launch_pins [lrange [[[$path_end path] start_path] pins] 1 end]
    if {[llength $launch_pins]} {
        set launch ""
        foreach edge {rise fall} {
            set arrival [get_property [lindex $launch_pins 0] arrival_${kind}_$edge]
            if {$arrival ne "" && $arrival <= $start_arrival && ($launch eq "" || $arrival > $launch)} {
                set launch $arrival
            }
        }
        if {$launch eq ""} {
            puts "FAIL $label: no clock arrival at [get_full_name [lindex $launch_pins 0]] before its output"
            exit 1
        }
        set launch_text [format "launch %.1f ps %s" $launch [gates $launch_pins]]
    } else {
        set launch $start_arrival
        set launch_text [format "launch at the port %.1f ps" $launch]
    }
    set capture_path [$path_end target_clk_path]
    if {$capture_path ne "NULL"} {
        set capture_text "capture [ps [$path_end target_clk_delay]] ps [gates [$capture_path pins]]"
    } else {
        set capture_text "capture at the port budget"
    }
    puts "  clocks: $launch_text; $capture_text; crpr [ps [expr {abs([$path_end check_crpr])}]] ps, $check time [ps [$path_end margin]] ps"

    set previous $launch
    set stages {}
    set cells 0
    set buffers {}
    set buffer_delay 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            if {![get_property $pin is_port]} {
                lappend stages [list $step "net [get_full_name [get_nets -of_objects $pin]]"]
            }
            continue
        }
        set inst [get_cells -of_objects $pin]
        incr cells
        lappend stages [list $step "[get_full_name $inst] [get_property $inst ref_name]"]
        if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
            lappend buffers [get_full_name $inst]
            set buffer_delay [expr {$buffer_delay + $step}]
        }
    }
    set largest [lmap stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        format "%s %.1f" [lindex $stage 1] [lindex $stage 0]
    }]
    puts [format "  data %.1f ps in %d cells, largest: %s" [expr {$end_arrival - $launch}] $cells [join $largest {, }]]
    if {[llength $buffers]} {
        set names [lrange $buffers 0 3]
        if {[llength $buffers] > 4} {
            lappend names "and [expr {[llength $buffers] - 4}] more"
        }
        puts [format "  buffers %d, %.1f ps: %s" [llength $buffers] $buffer_delay [join $names { }]]
    }
}

# WORST PATHS
set count [expr {[info exists ::env(CHECK_PATH_COUNT)] ? $::env(CHECK_PATH_COUNT) : 5}]
puts "worst_paths: $::env(CHECK_DB), $::env(CHECK_SPEF), corner $corner, mode func, $check"
set path_ends [lrange [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $path_ends] < $count} {
    puts "FAIL [llength $path_ends] $check paths found, $count asked"
    exit 1
}
set index 0
foreach path_end $path_ends {
    excerpt "$check [incr index]" $path_end $kind $check
}

# PATHS TO NAMED PINS
# CHECK_PATHS_TO lists pins or ports whose worst path is also quoted.
if {[info exists ::env(CHECK_PATHS_TO)]} {
    foreach name $::env(CHECK_PATHS_TO) {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            puts "FAIL no single pin or port $name"
            exit 1
        }
        set path_end [lindex [find_timing_paths -path_delay $kind -to $pin -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts "FAIL no $check path to $name"
            exit 1
        }
        excerpt "$check to $name" $path_end $kind $check
    }
}
