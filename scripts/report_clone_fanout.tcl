source [file join [file dirname [info script]] read_placed.tcl]

set limit 24

# A negative run sets a limit that the design cannot meet.
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit $::env(CHECK_LIMIT)
}
set scope u_predecoder.

# SINKS BEHIND BUFFERS
# Buffers and inverters are looked through, so a buffer tree that the flow put on a
# register's output counts as that register's load. Scan inputs are left out.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc sinks_of {net} {
    set count 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr count
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                incr count
            }
        }
    }
    return $count
}

# REGISTERS OF THE PRE-DECODER
set counted 0
set over {}
set maximum 0
set widest ""
set by_bank {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $scope* $name]} continue
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr sinks [sinks_of [$iterm getNet]]
        }
    }
    if {$sinks < 2} continue
    incr counted
    regsub {\$.*$} $name "" register
    if {$sinks > $maximum} {
        set maximum $sinks
        set widest $register
    }
    if {$sinks > $limit} {
        lappend over [list $register $sinks]
        regsub -all {\[[0-9]+\]} $register {[*]} bank
        dict lappend by_bank $bank $sinks
    }
}

# REPORT
puts "clone_fanout: $::env(CHECK_DB)"
puts "rule: every register under $scope whose output reaches two or more sinks, sinks counted as"
puts "      logic, register, memory and port inputs behind any buffers and inverters, scan inputs left out"
puts "registers counted: $counted"
puts "registers over $limit sinks: [llength $over]"
puts [format "  %-72s %9s %10s" bank registers most_sinks]
foreach bank [lsort [dict keys $by_bank]] {
    set counts [dict get $by_bank $bank]
    puts [format "  %-72s %9d %10d" $bank [llength $counts] [tcl::mathfunc::max {*}$counts]]
}
foreach entry [lsort -integer -decreasing -index 1 $over] {
    puts [format "  %4d  %s" [lindex $entry 1] [lindex $entry 0]]
}
if {$counted == 0} {
    puts "FAIL no register under $scope drives two or more sinks"
    exit 1
}
if {[llength $over]} {
    puts "FAIL [llength $over] registers over $limit sinks, most $maximum at $widest"
    exit 1
}
puts "PASS most $maximum sinks at $widest, limit $limit"
