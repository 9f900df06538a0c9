set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK RULE
# The kit has no 64 nm wire on M6 and M7, so the trunk is 32 nm wide with an
# empty track on each side (96 nm spacing at the 64 nm pitch).
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.096 M7 0.096}
set trunk_nets {}
set net [$block findNet core_clk]
while {$net ne "NULL"} {
  lappend trunk_nets $net
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  if {[llength $loads] != 1} { break }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} { break }
  set net [[[lindex $loads 0] getInst] findITerm Y]
  set net [$net getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_trunk_nets [lmap net $trunk_nets { $net getName }]
puts "clock_post: trunk rule on [llength $trunk_nets] nets: $::clock_trunk_nets"
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}

# TIMING AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CISTUS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY CLOCK TRIM
# The tree builder clocks some memories up to 50 ps ahead of the registers in
# a session with both corners loaded. Each memory clock pin that arrives more
# than 15 ps before the registers' median gets buffers in front of it, one at
# a time, up to four. A buffer adds about 30 ps, so one that would leave the
# pin later than every register, or further after the median than it was
# before, is taken out again.
set arrivals [lsort -real [lmap pin [get_pins -hierarchical *DFF*/CLK] { get_property $pin arrival_max_rise }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set latest [lindex $arrivals end]
set trim_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || ![string match *clk [[$pin getMTerm] getName]]} { continue }
    set name [$inst getName]/[[$pin getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set added 0
    while {$arrival < $median - 15 && $added < 4} {
      incr added
      lassign [$pin getAvgXY] found x y
      set stem clock_trim_[regsub -all {[^A-Za-z0-9]+} $name _]_$added
      set buffer [odb::dbInst_create $block $trim_master ${stem}_buffer]
      set net [odb::dbNet_create $block $stem]
      $net setSigType CLOCK
      set feed [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set trimmed [get_property [get_pins $name] arrival_max_rise]
      if {$trimmed > $latest || $trimmed - $median > $median - $arrival} {
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $pin connect $feed
        incr added -1
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name] arrival_max_rise]
        break
      }
      set arrival $trimmed
    }
    puts [format "clock_post: %s at %.1f ps after %d trim buffers (register median %.1f ps, latest %.1f ps)" $name $arrival $added $median $latest]
  }
}
detailed_placement

# SCAN ORDER BY CLOCK LEAF
source [file join [file dirname [info script]] scan_restitch.tcl]

estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 0
# HOLD_REPAIR_CELLS, where set, names cells barred everywhere else that hold
# repair alone may use (the kit's delay cells), and HOLD_REPAIR_ARGS further
# options of hold repair.
if {[info exists ::env(HOLD_REPAIR_CELLS)]} { unset_dont_use $::env(HOLD_REPAIR_CELLS) }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
if {[info exists ::env(HOLD_REPAIR_CELLS)]} { set_dont_use $::env(HOLD_REPAIR_CELLS) }
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
