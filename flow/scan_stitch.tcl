set block [ord::get_db_block]
set chain_count 16

# Follow a net back through buffers and inverters to its source
proc source_of {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || [string match SDFH* [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer at the pin from one net to another, new if none is given
proc port_buffer {bterm input name {output NULL}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_out]
    }
    [$buffer findITerm Y] connect $output
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
}

# RESET SYNCHRONIZER
# Its first stage samples core_rst_n; the chain goes from it straight into the
# second stage, so that the first stage never ends a chain or feeds other logic.
set first_stage ""
foreach inst $flops {
    if {[source_of [[$inst findITerm D] getNet]] eq {port core_rst_n}} {
        set first_stage $inst
    }
}
if {$first_stage eq ""} {
    error "no scan flop samples core_rst_n"
}
set second_stage ""
foreach inst $flops {
    if {[source_of [[$inst findITerm D] getNet]] eq [list inst $first_stage]} {
        set second_stage $inst
    }
}
if {$second_stage eq ""} {
    error "no second stage follows [$first_stage getName]"
}

# ORDER
# The die is cut into stripes of equal flop count, west to east. Each chain
# climbs the west half of its stripe and comes down the east half, so that it
# starts and ends near the scan pins on the south edge.
set ordered [lsort -integer -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
set per_chain [expr {int(ceil([llength $ordered] / double($chain_count)))}]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set stripe [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set up [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} $west]
    set down [lsort -command {apply {{a b} {expr {[lindex [centre $b] 1] - [lindex [centre $a] 1]}}}} $east]
    lappend chains [concat $up $down]
}

set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second_stage}]
for {set index 0} {$index < $chain_count} {incr index} {
    set at [lsearch -exact [lindex $chains $index] $first_stage]
    if {$at >= 0} {
        lset chains $index [linsert [lindex $chains $index] [expr {$at + 1}] $second_stage]
    }
}

# STITCH
set tie_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }
    set head [port_buffer $scan_in $port_net scan_in_buffer_$index]
    [[lindex $chain 0] findITerm SI] connect $head

    for {set k 1} {$k < [llength $chain]} {incr k} {
        set previous [net_of [[lindex $chain [expr {$k - 1}]] findITerm QN]]
        [[lindex $chain $k] findITerm SI] connect $previous
    }

    # The RTL ties scan_out low; a port buffer on the last flop takes its place.
    set tail [net_of [[lindex $chain end] findITerm QN]]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    if {$port_net ne "NULL"} {
        lappend tie_nets $port_net
        $scan_out disconnect
    }
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    $scan_out connect $port_net
    port_buffer $scan_out $tail scan_out_buffer_$index $port_net
}

# Ties that drove nothing but scan_out go
foreach net [lsort -unique $tie_nets] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# RECORD
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    puts $report "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report
puts "Stitched [llength $flops] scan flops into $chain_count chains."
