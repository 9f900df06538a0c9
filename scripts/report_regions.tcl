set share_min 0.90
set distance_max 50.0

# A negative run sets limits that the layout cannot meet, or a positive run limits that it can.
if {[info exists ::env(REGION_SHARE_MIN)]} {
    set share_min $::env(REGION_SHARE_MIN)
}
if {[info exists ::env(REGION_DISTANCE_MAX)]} {
    set distance_max $::env(REGION_DISTANCE_MAX)
}

source [file join [file dirname [info script]] read_placed.tcl]

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc figure {text} {
    puts "report_regions: $text"
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}

figure "$::env(CHECK_DB)"

# MACROS
set macro_names {
    x_root      u_x_engine.u_root_store.u_macro
    x_edge      u_x_engine.u_edge_store.u_macro
    x_handoff   u_handoff.u_x_ring.u_macro
    z_root      u_z_engine.u_root_store.u_macro
    z_edge      u_z_engine.u_edge_store.u_macro
    z_handoff   u_handoff.u_z_ring.u_macro
    x_history   u_history.u_x_ring.u_macro
    z_history   u_history.u_z_ring.u_macro
    weights0    u_predecoder.u_weights.g_bank[0].u_bank.u_macro
    weights1    u_predecoder.u_weights.g_bank[1].u_bank.u_macro
    layer1      u_predecoder.u_activations.u_layer1_bank.u_macro
    layer2      u_predecoder.u_activations.u_layer2_bank.u_macro
}
set block_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set block_insts [string map {\\ ""} [$inst getName]] $inst
    }
}
set macros {}
foreach {label name} $macro_names {
    if {![dict exists $block_insts $name]} {
        fail "macro $name not found"
        continue
    }
    set inst [dict get $block_insts $name]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed ([$inst getPlacementStatus])"
        continue
    }
    set box [$inst getBBox]
    dict set macros $label [dict create inst $inst orient [$inst getOrient] \
        west [expr {[$box xMin] / $dbu}] east [expr {[$box xMax] / $dbu}]]
}
if {[llength $failures]} {
    puts "FAIL macros missing or unplaced, no regions can be drawn"
    exit 1
}

# REGIONS
# An engine spans from the pin face of its root memory to the far edge of its own edge store.
# Memories rotated by 90 degrees have their pins on a north or south face, which the rule cannot use.
set regions {}
foreach engine {x z} {
    set root [dict get $macros ${engine}_root]
    set edge [dict get $macros ${engine}_edge]
    switch -- [dict get $root orient] {
        R0 - MX { set face west }
        MY - R180 { set face east }
        default {
            fail "${engine}_root in orientation [dict get $root orient] has no pins on a west or east face"
            continue
        }
    }
    set face_x [dict get $root $face]
    set far west
    if {abs([dict get $edge east] - $face_x) > abs([dict get $edge west] - $face_x)} {
        set far east
    }
    set far_x [dict get $edge $far]
    dict set regions ${engine}_engine [dict create \
        low [expr {min($face_x, $far_x)}] high [expr {max($face_x, $far_x)}] \
        source "${engine}_root $face edge (pin face, [dict get $root orient]) to ${engine}_edge $far edge"]
}
if {[llength $failures]} {
    exit 1
}
set x_low [dict get $regions x_engine low]
set z_low [dict get $regions z_engine low]
set engine_low [expr {min($x_low, $z_low)}]
set nearer [expr {$x_low <= $z_low ? "x_engine" : "z_engine"}]
dict set regions predecoder [dict create low $core_west high $engine_low \
    source "core west edge to $nearer region west bound"]

foreach unit {predecoder x_engine z_engine} {
    set region [dict get $regions $unit]
    set width [expr {[dict get $region high] - [dict get $region low]}]
    figure [format "region %-10s %7.2f to %7.2f um, %6.2f um wide, from %s" $unit \
        [dict get $region low] [dict get $region high] $width [dict get $region source]]
    if {$width <= 0} {
        fail "region of $unit is empty"
    }
}
if {[llength $failures]} {
    exit 1
}

# REGISTERS
set registers {}
set register_at {}
set unit_of {predecoder predecoder x_engine x_engine z_engine z_engine}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set unit other
    if {[regexp {^u_([a-z_]+?)\.} $name -> prefix] && [dict exists $unit_of $prefix]} {
        set unit [dict get $unit_of $prefix]
    }
    set lane [string match u_predecoder.u_lanes.* $name]
    lappend registers [list $name $unit $lane $x $y]
    dict set register_at $inst [list $name $x $y]
}
if {[llength $registers] == 0} {
    puts "FAIL no registers found"
    exit 1
}

# SHARE IN OWN REGION
# A register counts as inside when its centre lies within the band, edges included.
foreach unit {predecoder x_engine z_engine} {
    dict set inside $unit 0
    dict set outside $unit 0
}
foreach register $registers {
    lassign $register name unit lane x y
    if {$unit eq "other"} continue
    set region [dict get $regions $unit]
    if {$x >= [dict get $region low] && $x <= [dict get $region high]} {
        dict incr inside $unit
    } else {
        dict incr outside $unit
    }
}
figure [format "%-10s %9s %8s %8s %7s" unit registers inside outside share]
foreach unit {predecoder x_engine z_engine} {
    set total [expr {[dict get $inside $unit] + [dict get $outside $unit]}]
    if {$total == 0} {
        fail "no $unit registers found"
        continue
    }
    set share [expr {double([dict get $inside $unit]) / $total}]
    dict set shares $unit $share
    figure [format "%-10s %9d %8d %8d %6.1f%%" $unit $total [dict get $inside $unit] [dict get $outside $unit] [expr {100 * $share}]]
}

# BANDS
# Edges closer than 1 um are merged into the lower one, which takes both sets of labels.
set edges [list [list $core_west core.W]]
dict for {label macro} $macros {
    lappend edges [list [dict get $macro west] $label.W] [list [dict get $macro east] $label.E]
}
lappend edges [list $core_east core.E]
set bounds {}
foreach edge [lsort -real -index 0 $edges] {
    lassign $edge x label
    if {[llength $bounds] && $x - [lindex $bounds end 0] < 1.0} {
        lset bounds end 1 [lsort -unique [concat [lindex $bounds end 1] $label]]
    } else {
        lappend bounds [list $x [list $label]]
    }
}
set band_count [expr {[llength $bounds] - 1}]
set band_columns {predecoder lanes x_engine z_engine other}
for {set band 0} {$band < $band_count} {incr band} {
    foreach column $band_columns {
        set band_counts($band,$column) 0
    }
}
foreach register $registers {
    lassign $register name unit lane x y
    for {set band 0} {$band < $band_count - 1} {incr band} {
        if {$x < [lindex $bounds [expr {$band + 1}] 0]} break
    }
    incr band_counts($band,$unit)
    if {$lane} {
        incr band_counts($band,lanes)
    }
}
figure [format "%-15s %-32s %10s %6s %6s %6s %6s  %s" band stands predecoder lanes X Z other "bounded by"]
for {set band 0} {$band < $band_count} {incr band} {
    lassign [lindex $bounds $band] low low_labels
    lassign [lindex $bounds [expr {$band + 1}]] high high_labels
    set standing {}
    dict for {label macro} $macros {
        if {[dict get $macro west] < $high - 0.5 && [dict get $macro east] > $low + 0.5} {
            lappend standing $label
        }
    }
    if {![llength $standing]} {
        set standing open
    }
    figure [format "%-15s %-32s %10d %6d %6d %6d %6d  %s" [format "%.2f-%.2f" $low $high] [join $standing ,] \
        $band_counts($band,predecoder) $band_counts($band,lanes) $band_counts($band,x_engine) \
        $band_counts($band,z_engine) $band_counts($band,other) "[join $low_labels ,] | [join $high_labels ,]"]
}

# ADDRESS REGISTERS
# The trace runs back from the address pins through combinational cells and stops at registers,
# macros and ports. Registers of any unit are kept, since a hand-off read address may come from
# outside the engine.
set memories {
    edge_store   edge      addr_in
    root_store   root      addr_in
    handoff_ring handoff   raddr_in
}
foreach engine {x z} {
    foreach {memory label pin_name} $memories {
        set inst [dict get $macros ${engine}_$label inst]
        set queue {}
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {![string match "$pin_name\\\[*" [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            if {$pin_count == 0} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
            } else {
                set west [expr {min($west, [$box xMin])}]
                set south [expr {min($south, [$box yMin])}]
                set east [expr {max($east, [$box xMax])}]
                set north [expr {max($north, [$box yMax])}]
            }
            incr pin_count
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend queue $net
            }
        }
        if {$pin_count == 0} {
            fail "${engine}_$label has no $pin_name pins"
            continue
        }
        set pin_x [expr {($west + $east) / 2.0 / $dbu}]
        set pin_y [expr {($south + $north) / 2.0 / $dbu}]
        dict set pin_centre $engine $memory [list $pin_x $pin_y $pin_count]

        array unset seen
        foreach net $queue {
            set seen($net) 1
        }
        set sources {}
        for {set index 0} {$index < [llength $queue]} {incr index} {
            foreach iterm [[lindex $queue $index] getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $register_at $driver]} {
                    dict set sources $driver 1
                    continue
                }
                if {[[$driver getMaster] isBlock]} continue
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal]} continue
                    set next [$input getNet]
                    if {$next eq "NULL" || [info exists seen($next)]} continue
                    set seen($next) 1
                    lappend queue $next
                }
            }
        }
        dict set address_registers $engine $memory [dict keys $sources]
    }
}
if {[llength $failures]} {
    exit 1
}

# STATE REGISTERS
foreach engine {x z} {
    set found {}
    dict for {inst register} $register_at {
        if {[regexp "^u_${engine}_engine\\.state\\\[\\d+\\\]" [lindex $register 0]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        fail "no state registers found in u_${engine}_engine"
    }
    dict set state_registers $engine $found
}
if {[llength $failures]} {
    exit 1
}

# DISTANCES
# Each distance runs from a register's centre to the centre of the memory's address pin group.
set misses {}
figure [format "%-8s %-12s %-8s %5s %8s %8s  %s" engine memory group count median max "farthest register (x, y um)"]
foreach engine {x z} {
    foreach {memory label pin_name} $memories {
        lassign [dict get $pin_centre $engine $memory] pin_x pin_y pin_count
        figure [format "%-8s %-12s %-8s %5d %17s  centre (%.2f, %.2f)" ${engine}_engine $memory $pin_name $pin_count "" $pin_x $pin_y]
        foreach group {address state} {
            if {$group eq "address"} {
                set insts [dict get $address_registers $engine $memory]
            } else {
                set insts [dict get $state_registers $engine]
            }
            if {![llength $insts]} {
                fail "${engine}_engine $memory: no register reaches its $pin_name pins"
                continue
            }
            set distances {}
            set farthest ""
            set far_distance -1.0
            set units {}
            foreach inst $insts {
                lassign [dict get $register_at $inst] name x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                lappend distances $distance
                if {$distance > $far_distance} {
                    set far_distance $distance
                    set farthest [format "%s (%.2f, %.2f)" $name $x $y]
                }
                regexp {^([^.]+)\.} $name -> unit
                dict incr units $unit
            }
            figure [format "%-8s %-12s %-8s %5d %8.2f %8.2f  %s" ${engine}_engine $memory $group \
                [llength $insts] [median $distances] $far_distance $farthest]
            if {$group eq "address" && [dict size $units] > 1} {
                figure [format "%-8s %-12s %-8s by unit: %s" ${engine}_engine $memory $group $units]
            }
            if {$far_distance > $distance_max} {
                set beyond 0
                foreach distance $distances {
                    if {$distance > $distance_max} {
                        incr beyond
                    }
                }
                lappend misses [format "%s_engine %s: %d of %d %s registers farther than %.1f um from the %s pins, farthest %.2f um, %s" \
                    $engine $memory $beyond [llength $insts] $group $distance_max $pin_name $far_distance $farthest]
            }
        }
    }
}

# VERDICT
foreach unit {predecoder x_engine z_engine} {
    if {[dict exists $shares $unit] && [dict get $shares $unit] < $share_min} {
        fail [format "%s has %.1f%% of its registers in its own region, at least %.0f%% required" \
            $unit [expr {100 * [dict get $shares $unit]}] [expr {100 * $share_min}]]
    }
}
foreach miss $misses {
    fail $miss
}
if {[llength $failures]} {
    puts "FAIL [llength $failures] misses on $::env(CHECK_DB)"
    exit 1
}
puts [format "PASS every unit has at least %.0f%% of its registers in its own region, every address and state register within %.1f um of the address pins" \
    [expr {100 * $share_min}] $distance_max]
