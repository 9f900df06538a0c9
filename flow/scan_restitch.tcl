# CHAINS AS STITCHED
# Each chain runs from its scan_in port through QN to SI links to its
# scan_out port, as the stitch after global placement left it.
set block [ord::get_db_block]
set chain_count 16

# Placement repair put buffers and inverters on some scan links and replaced
# some port buffers, so a scan input is traced back through single-input
# cells to the flop or the port that feeds it.
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

# ORDER BY CLOCK NET
# Hold repair after the tree put a buffer on nearly every scan input whose
# flop sits on another clock leaf than the one before it, and on almost none
# where both share a leaf (15,980 buffers on 16,299 links across leaves and
# 127 on 7,847 links within a leaf in route-5). So each chain visits its flops
# leaf by leaf, leaves in the order of their first flop in the placed chain and
# flops within a leaf in their placed order. The reset synchronizer's second
# stage stays right behind the first, so that no chain ends on the first stage.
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

set crossings_before 0
set crossings_after 0
set reordered {}
foreach chain $chains {
    # The chain keeps its first and last flops, because their scan nets may
    # reach the ports through buffers that also drive functional loads.
    set first [lindex $chain 0]
    set last [lindex $chain end]
    if {$last eq $second_stage} { set last $first_stage }
    set groups [dict create]
    set order {}
    foreach flop $chain {
        if {$flop in [list $first $last $second_stage]} { continue }
        set clock [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $groups $clock]} { lappend order $clock }
        dict lappend groups $clock $flop
    }
    set new {}
    foreach flop [concat [list $first] {*}[lmap clock $order {dict get $groups $clock}] [list $last]] {
        lappend new $flop
        if {$flop eq $first_stage} { lappend new $second_stage }
    }
    if {[llength $new] != [llength $chain] || [lindex $new 0] ne [lindex $chain 0] || [lindex $new end] ne [lindex $chain end]} {
        error "scan_restitch: chain of [llength $chain] flops reordered to [llength $new], or its ends moved"
    }
    foreach list [list $chain $new] counter {crossings_before crossings_after} {
        for {set k 1} {$k < [llength $list]} {incr k} {
            if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} {
                incr $counter
            }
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
puts "scan_restitch: links between clock nets $crossings_before before, $crossings_after after; $removed scan-only buffers removed"
