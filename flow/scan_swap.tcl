set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net to drive the scan flops"
}

# FLOPS
# Each DFFHQN has an SDFH of the same drive and threshold
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst $drive $vt]
    }
}

# SWAP
# The database cannot swap masters with different pins, so each flop is rebuilt
# under its own name on its own nets. SI stays open until the chains are stitched.
set swapped 0
foreach flop $flops {
    lassign $flop inst drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
    error "$left flops have no scan twin"
}
puts "Swapped $swapped flops for scan flops."
