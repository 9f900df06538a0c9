set target_utilization 0.63
set floorplan_tolerance 0.02
set placed_ceiling 0.72
set chain_count 16
set top_signal_layer M7
set failures {}

# A negative run sets a limit that the design cannot meet.
if {[info exists ::env(CHECK_LIMIT)]} {
    set placed_ceiling $::env(CHECK_LIMIT)
}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "PASS $text"
}

proc check {ok text} {
    if {$ok} { pass $text } else { fail $text }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# INPUTS
# A database or DEF from the floorplan or from placement, and the flow's settings
foreach name {CHECK_DB FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL $name is not given or cannot be read"
        exit 1
    }
}
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set lefs $flow_home/platforms/asap7/lef
    read_lef $lefs/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
        read_lef $lefs/$lef.lef
    }
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set scan_flops {}
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match SDFH* [$master getName]]} {
        lappend scan_flops $inst
    }
    if {![$master isBlock] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
        incr placed_cells
    }
}
set placed [expr {$placed_cells > [llength $scan_flops]}]
puts "checking [expr {$placed ? "a placed" : "a floorplanned"}] database, [llength $macros] macros, [llength $scan_flops] scan flops"

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {$placed} {
    check [expr {$utilization <= $placed_ceiling}] [format "utilization %.3f after placement, at most %.2f" $utilization $placed_ceiling]
} else {
    check [expr {abs($utilization - $target_utilization) <= $floorplan_tolerance}] \
        [format "utilization %.3f at the floorplan, target %.2f" $utilization $target_utilization]
}

# MACROS
proc macro_named {master pattern} {
    global macros
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

check [expr {[llength $macros] == 12}] "12 macros, found [llength $macros]"
set root_x [macro_named fakeram7_2048x39 {^u_x_engine\.}]
set root_z [macro_named fakeram7_2048x39 {^u_z_engine\.}]
if {$root_x eq "" || $root_z eq ""} {
    fail "both root memories present"
} else {
    # The macro script snaps each macro to the 48 nm pin grid, up from the edge.
    # The data-flow floorplan of release 1.2 turns the roots end over end.
    set turned [expr {[info exists ::env(FLOOR_PLAN)] && $::env(FLOOR_PLAN) eq "dataflow"}]
    check [expr {[$root_x getOrient] eq ($turned ? "MX" : "R0") && [microns [expr {[[$root_x getBBox] yMin] - [$core yMin]}]] < 0.048}] \
        "X root memory upright on the south edge, pins facing west ([$root_x getOrient])"
    check [expr {[$root_z getOrient] eq ($turned ? "R180" : "MY") && [microns [expr {[[$root_z getBBox] yMin] - [$core yMin]}]] < 0.048}] \
        "Z root memory upright on the south edge, pins facing east ([$root_z getOrient])"
    check [expr {[[$root_x getBBox] xMax] == [[$root_z getBBox] xMin]}] "root memories back to back"
}
foreach ring {x z} {
    set history [macro_named fakeram_256x64 "^u_history\\..*${ring}_ring"]
    check [expr {$history ne "" && [$history getOrient] eq "MY" && [[$history getBBox] xMin] == [$core xMin]}] \
        "$ring history memory on the west edge, pins facing east"
}

foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    check $inside "[$inst getName] inside the core"

    # Rows keep clear of the macro
    set crossing 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            incr crossing
        }
    }
    check [expr {$crossing == 0}] "no row under [$inst getName] ($crossing)"

    # A soft keep-out touches the macro
    set keepout 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set touches [expr {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]}]
        if {$touches && [$blockage isSoft]} {
            set keepout 1
        }
    }
    check $keepout "keep-out beside the pins of [$inst getName]"
}

# PINS
proc edge_of {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] == [$die xMin]} { return west }
        if {[$box xMax] == [$die xMax]} { return east }
        if {[$box yMin] == [$die yMin]} { return south }
        if {[$box yMax] == [$die yMax]} { return north }
    }
    return none
}

set misplaced {}
set above {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge [edge_of $bterm]
    switch -glob $name {
        syn_* { set wanted west }
        cor_* { set wanted east }
        scan_* { set wanted south }
        core_clk { set wanted east }
        default { set wanted $edge }
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
                lappend above $name
            }
        }
    }
    if {[string match scan_* $name] && $root_x ne ""} {
        foreach pin [$bterm getBPins] {
            if {[[$pin getBBox] xMax] > [[$root_x getBBox] xMin]} {
                lappend misplaced "$name east of the X root memory"
            }
        }
    }
}
check [expr {![llength $misplaced]}] "pins on their edges [lrange $misplaced 0 5]"
check [expr {![llength $above]}] "pins at or below $top_signal_layer [lrange $above 0 5]"

set clock [$block findBTerm core_clk]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set from_corner [expr {[microns [expr {[$die yMax] - [$clock_box yMax]}]]}]
check [expr {[edge_of $clock] eq "east" && $from_corner < 30}] [format "core_clk %.1f um from the north-east corner" $from_corner]

# ROUTING LAYERS
# A variant's settings include those that it builds on, from the same folder.
proc settings_text {path} {
    set settings [open $path]
    set text [read $settings]
    close $settings
    set expanded {}
    foreach line [split $text \n] {
        if {[regexp {^include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]} {
            lappend expanded [settings_text [file join [file dirname $path] $name]]
        } else {
            lappend expanded $line
        }
    }
    join $expanded \n
}
set text [settings_text $::env(FLOW_CONFIG)]
check [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $text] "signal routing stops at M7 in the settings"
check [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M[12]\s*$} $text] "signal routing starts at M1 or M2 in the settings"

# SCAN CHAINS
# Scan loads of a net, looking through buffers and inverters
proc scan_loads {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc samples_reset {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_rst_n"} { return 1 }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {!$placed && !$stitched} {
    puts "NOTE chains are stitched after global placement and are not checked here"
} else {
    set visited {}
    set chain_ends {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set loads [scan_loads [$scan_in getNet]]
        set length 0
        set last ""
        while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
            set last [lindex $loads 0 1]
            if {[dict exists $visited $last]} {
                fail "chain $index meets [$last getName] a second time"
                break
            }
            dict set visited $last $index
            incr length
            set loads [scan_loads [[$last findITerm QN] getNet]]
        }
        set ends_on_port [expr {$loads eq [list [list port "scan_out\[$index\]"]]}]
        check [expr {$length > 0 && $ends_on_port}] "chain $index runs from scan_in\[$index\] through $length flops to scan_out\[$index\]"
        if {$last ne "" && [samples_reset $last]} {
            fail "chain $index ends on the reset synchronizer's first stage [$last getName]"
        }
    }
    check [expr {[dict size $visited] == [llength $scan_flops]}] \
        "every scan flop is on a chain ([dict size $visited] of [llength $scan_flops])"
}

# SCAN FLOPS ONLY
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
check [expr {![llength $plain]}] "no flop or latch without scan ([llength $plain])"

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all passed"
