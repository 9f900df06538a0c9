set started [clock seconds]
set block_source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set reports $::env(ECO_REPORTS)
file mkdir $reports
set changes [open $reports/5_eco_changes.rpt w]

source [file join [file dirname [info script]] eco_procs.tcl]

proc note {line} {
  puts "eco: $line"
  puts $::changes $line
  flush $::changes
}

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded here. The figures that judge the result come from sessions of one
# corner each.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $block_source
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the platform's
# figures, as sign-off does. The rules hold one model, read for both corners.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {match layer kilohms} [regexp -all -inline -line \
    {^\s*set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_script]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
close $rc_script

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract ${target}_source.spef

# The port budgets count from the tree's mean arrival on the extracted wires,
# so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CISTUS_FLOW_SDC)
set_propagated_clock [all_clocks]

# WHAT FAILS
proc failures {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    $slew $capacitance $fanout]
}
proc failure_line {label figures} {
  lassign $figures setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
  note [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f slew %d capacitance %d fanout %d" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns $slew $capacitance $fanout]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set before [failures]
failure_line "both corners, [file tail $block_source]:" $before
lassign $before setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
set setup_fails [expr {$setup_wns < $setup_margin}]
set hold_fails [expr {$hold_wns < $hold_margin}]
set limits_fail [expr {$slew + $capacitance + $fanout > 0}]

# ROUTED DATABASE
# The ECO starts only from a routed database that the router left clean.
set source_violations [router_violations $::env(ECO_SOURCE_DRC)]
if {$source_violations > 0} {
  close $changes
  puts "eco: FAIL $source_violations router violations in the routed database"
  exit 1
}

# NOTHING TO REPAIR
# The routed database is then copied byte for byte, with its router report.
# The copies take a new date (file copy would keep the old one, and make would
# then redo the stage every time).
if {!$setup_fails && !$hold_fails && !$limits_fail} {
  exec cp $block_source $target.odb
  exec cp ${target}_source.spef $target.spef
  exec cp $::env(ECO_SOURCE_DRC) $reports/5_eco_drc.rpt
  set violations [router_violations $reports/5_eco_drc.rpt]
  note "nothing to repair: setup and hold within the margins, no slew, capacitance or fanout miss; the database is the routed one, unchanged"
  note "inserted 0 resized 0 removed 0 nets_rerouted 0 router_violations $violations"
  note "run_time_s [expr {[clock seconds] - $started}]"
  close $changes
  if {$violations > 0} {
    puts "eco: FAIL $violations router violations in the routed database"
    exit 1
  }
  exit 0
}

# SNAPSHOT
# Masters, places and connections before the repair, to tell new and resized
# cells from the rest and to find the nets whose pins change.

remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
if {$limits_fail} {
  repair_design
}
if {$setup_fails} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_fails || [worst_slack -min] < $hold_margin} {
  if {[info exists ::env(HOLD_REPAIR_CELLS)]} { unset_dont_use $::env(HOLD_REPAIR_CELLS) }
  set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args
  if {[info exists ::env(HOLD_REPAIR_CELLS)]} { set_dont_use $::env(HOLD_REPAIR_CELLS) }
  if {[info exists ::env(HOLD_BRANCH_CELLS)]} { source [file join [file dirname [info script]] hold_branch.tcl] }
}

# PLACEMENT OF THE CHANGES
# Every cell that kept its master goes back to where it stood and is locked,
# so the legalizer moves only the new and the resized ones.
set inserted {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend inserted $inst
    continue
  }
  lassign [dict get $cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed {}
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst $locked {
  lassign [dict get $cells [$inst getName]] master x y
  if {[$inst getLocation] ne [list $x $y]} { incr moved }
}
note [format "inserted %d resized %d removed %d unchanged_cells_moved %d" \
  [llength $inserted] [llength $resized] [llength $removed] $moved]
foreach inst $inserted {
  puts $changes "cell inserted [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $changes "cell resized [$inst getName] [lindex [dict get $cells [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $changes "cell removed $name [lindex [dict get $cells $name] 0]"
}
if {$moved > 0} {
  puts "eco: FAIL $moved cells that kept their master were moved"
  exit 1
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new or
# resized.
set changed_cells {}
foreach inst [concat $inserted $resized] {
  dict set changed_cells [$inst getName] 1
}
set rerouted {}
foreach net [$block getNets] {
  if {![signal_net $net]} { continue }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach term [$net getITerms] {
      if {[dict exists $changed_cells [[$term getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets_rerouted [llength $rerouted]"
foreach net $rerouted {
  puts $changes "net rerouted [$net getName]"
}

# ROUTING
global_route -end_incremental
set route_args [route_args $reports/5_eco_drc.rpt]
detailed_route {*}$route_args
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route {*}$route_args
  set antennas [check_antennas]
}
set violations [router_violations $reports/5_eco_drc.rpt]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract $target.spef
failure_line "both corners, repaired:" [failures]
note "router_violations $violations antenna_violations $antennas"
note "run_time_s [expr {[clock seconds] - $started}]"
close $changes
if {$violations > 0} {
  write_db ${target}-failed.odb
  puts "eco: FAIL $violations router violations after the repair"
  exit 1
}
write_db $target.odb
