# CHAINS AS STITCHED
# Each chain runs from its scan_in port through QN to SI links to its
# scan_out port, as the stitch after global placement left it.
set block [ord::get_db_block]
set chain_count 16

# Placement repair put buffers and inverters on some scan links and replaced
# some port buffers, so a scan input is traced back through single-input
# cells to the flop or the port that feeds it. A link from the reset
# synchronizer's flop runs through the reset tree, 25 cells deep in cistus48.
proc scan_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set next_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
        error "scan_restitch: no scan source for [$inst getName]"
    }
    dict set next_of $source $inst
}

set chains {}
set head_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain {}
    set flop "scan_in\[$index\]"
    while {[dict exists $next_of $flop]} {
        set flop [dict get $next_of $flop]
        lappend chain $flop
    }
    set tail [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {[llength $chain] == 0 || $tail ne [lindex $chain end]} {
        error "scan_restitch: chain $index does not run from scan_in to scan_out"
    }
    lappend chains $chain
    lappend head_nets [[[lindex $chain 0] findITerm SI] getNet]
}

if {[llength [concat {*}$chains]] != [dict size $next_of]} {
    error "scan_restitch: the chains hold [llength [concat {*}$chains]] of [dict size $next_of] scan flops"
}

# ORDER BY CLOCK TREE
# A shift link needs hold margin where the capturing flop's clock arrives
# later than the launching flop's, and at FF the early and late derates also
# count on every tree stage below the last one that both clocks share. In
# route-6, 3 of 222 links between leaves of one buffer took hold buffers,
# against 1,299 of 2,349 links between leaves that share only upper stages.
# So each chain visits its leaves in the order of the clock tree, depth
# first. At each node the leaves come first, latest-clocked first, and then
# the branches in the placed order of their first flop. The branch of the
# chain's first flop is taken first and that of its last flop last. Flops
# within a leaf keep their placed order. The reset synchronizer's second stage
# stays right behind the first, so that no chain ends on the first stage.
set first_stage ""
set second_stage ""
foreach inst [$block getInsts] {
    if {[string match "u_reset_sync.first_n*" [$inst getName]]} { set first_stage $inst }
    if {[string match "u_reset_sync.second_n*" [$inst getName]]} { set second_stage $inst }
}
if {$first_stage eq "" || $second_stage eq ""} {
    error "scan_restitch: reset synchronizer stages not found"
}
set paired 0
foreach chain $chains {
    set at [lsearch -exact $chain $first_stage]
    if {$at >= 0 && [lindex $chain [expr {$at + 1}]] eq $second_stage} { set paired 1 }
}
if {!$paired} {
    error "scan_restitch: the placed chains do not take the second synchronizer stage right after the first"
}

# Clock net on the input of a net's buffer or clock gate
proc clock_parent {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { continue }
        foreach input [[$pin getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# Clock nets from a leaf up to the clock port
proc clock_path {net} {
    set path {}
    while {$net ne "" && [llength $path] < 32} {
        lappend path $net
        set net [clock_parent $net]
    }
    return $path
}

# Flops of one branch in chain order
proc order_branch {node} {
    upvar 1 branches branches groups groups weight weight
    set parts {}
    if {[dict exists $groups $node]} { lappend parts [list leaf $node] }
    if {[dict exists $branches $node]} {
        foreach child [dict get $branches $node] { lappend parts [list branch $child] }
    }
    set keyed {}
    foreach part $parts {
        lassign $part kind net
        if {$kind eq "leaf"} {
            lassign [dict get $weight leaf:$net] sum count rank
            lappend keyed [list $rank 0 [expr {-$sum / $count}] $part]
        } else {
            lassign [dict get $weight $net] rank place
            lappend keyed [list $rank 1 $place $part]
        }
    }
    set flops {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
        lassign [lindex $item 3] kind net
        if {$kind eq "leaf"} {
            lappend flops {*}[dict get $groups $net]
        } else {
            lappend flops {*}[order_branch $net]
        }
    }
    return $flops
}

# Tree above a chain's leaves, with each leaf's mean arrival and each node's
# first place in the placed chain
proc order_groups {groups chain first_path last_path} {
    set branches [dict create]
    set weight [dict create]
    set roots {}
    set place [dict create]
    foreach flop $chain { dict set place $flop [dict size $place] }
    dict for {leaf flops} $groups {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]}]
        }
        set count [llength $flops]
        set rank [expr {$leaf eq [lindex $first_path 0] ? 0 : ($leaf eq [lindex $last_path 0] ? 2 : 1)}]
        dict set weight leaf:$leaf [list $sum $count $rank]
        set path [clock_path $leaf]
        foreach net $path {
            set rank [expr {$net in $first_path ? 0 : ($net in $last_path ? 2 : 1)}]
            set at [dict get $place [lindex $flops 0]]
            if {[dict exists $weight $net]} { set at [expr {min($at, [lindex [dict get $weight $net] 1])}] }
            dict set weight $net [list $rank $at]
        }
        for {set k 1} {$k < [llength $path]} {incr k} {
            set parent [lindex $path $k]
            set child [lindex $path [expr {$k - 1}]]
            if {![dict exists $branches $parent] || $child ni [dict get $branches $parent]} {
                dict lappend branches $parent $child
            }
        }
        set top [lindex $path end]
        if {$top ni $roots} { lappend roots $top }
    }
    set middle {}
    foreach top $roots { lappend middle {*}[order_branch $top] }
    return $middle
}

# Middle of the root memories
set root_middle 0
set root_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} { continue }
    set box [$inst getBBox]
    set root_middle [expr {$root_middle + ([$box xMin] + [$box xMax]) / 2}]
    incr root_count
}
set root_middle [expr {$root_count ? $root_middle / $root_count : 0}]

set crossings_before 0
set crossings_after 0
set siblings_after 0
set reordered {}
foreach chain $chains {
    # The chain keeps its first and last flops, because their scan nets may
    # reach the ports through buffers that also drive functional loads.
    set first [lindex $chain 0]
    set last [lindex $chain end]
    if {$last eq $second_stage} { set last $first_stage }
    set groups [dict create]
    foreach flop $chain {
        if {$flop in [list $first $last $second_stage]} { continue }
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }

    # The roots split the east part, so a chain takes the flops on its first
    # flop's side of them before those on the other side.
    set near [dict create]
    set far [dict create]
    set first_side [expr {[lindex [$first getLocation] 0] < $root_middle}]
    dict for {leaf flops} $groups {
        set sum 0
        foreach flop $flops { incr sum [lindex [$flop getLocation] 0] }
        if {($sum / [llength $flops] < $root_middle) == $first_side} {
            dict set near $leaf $flops
        } else {
            dict set far $leaf $flops
        }
    }
    set first_path [clock_path [[$first findITerm CLK] getNet]]
    set last_path [clock_path [[$last findITerm CLK] getNet]]
    set middle [concat [order_groups $near $chain $first_path $last_path] [order_groups $far $chain $first_path $last_path]]

    set new {}
    foreach flop [concat [list $first] $middle [list $last]] {
        lappend new $flop
        if {$flop eq $first_stage} { lappend new $second_stage }
    }
    if {[llength $new] != [llength $chain] || [lindex $new 0] ne [lindex $chain 0] || [lindex $new end] ne [lindex $chain end]} {
        error "scan_restitch: chain of [llength $chain] flops reordered to [llength $new], or its ends moved"
    }
    foreach list [list $chain $new] counter {crossings_before crossings_after} {
        for {set k 1} {$k < [llength $list]} {incr k} {
            set capture [[[lindex $list $k] findITerm CLK] getNet]
            set launch [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]
            if {$capture eq $launch} { continue }
            incr $counter
            if {$counter eq "crossings_after" && [clock_parent $capture] eq [clock_parent $launch]} { incr siblings_after }
        }
    }
    lappend reordered $new
}

# STITCH AGAIN
# The first and last flops stay, and each other scan input hangs on its new
# predecessor's QN net. Buffers and
# inverters that fed only scan inputs are left without loads and go.
set old_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $reordered $index]
    foreach flop $chain {
        set net [[$flop findITerm SI] getNet]
        if {$net ne [lindex $head_nets $index]} { lappend old_nets $net }
        [$flop findITerm SI] disconnect
    }
    [[lindex $chain 0] findITerm SI] connect [lindex $head_nets $index]
    for {set k 1} {$k < [llength $chain]} {incr k} {
        [[lindex $chain $k] findITerm SI] connect [[[lindex $chain [expr {$k - 1}]] findITerm QN] getNet]
    }
}

set removed 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[$block findNet [$net getName]] eq "NULL"} { continue }
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} { continue }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { continue }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend old_nets [$input getNet] }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $drivers] == 0} { odb::dbNet_destroy $net }
}

set report [open $::env(REPORTS_DIR)/scan_chains_tree.rpt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $reordered $index]
    puts $report "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report
puts "scan_restitch: links between clock nets $crossings_before before, $crossings_after after ($siblings_after between leaves of one buffer); $removed scan-only buffers removed"
