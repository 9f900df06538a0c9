set started [clock seconds]
set block_source $::env(FUNCTIONAL_SOURCE)
set target $::env(FUNCTIONAL_TARGET)
set reports $::env(FUNCTIONAL_REPORTS)
file mkdir $reports
set changes [open $reports/functional_eco.rpt w]

source [file join [file dirname [info script]] eco_procs.tcl]

proc note {line} {
  puts "functional_eco: $line"
  puts $::changes $line
  flush $::changes
}

proc fail {line} {
  puts "functional_eco: FAIL $line"
  close $::changes
  exit 1
}

read_db $block_source
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}

# START
# Masters, places and placement status of every cell, and the pins of every
# signal net, before the change
proc physical_only {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# EDGE STORE ENABLE
# Each engine's edge store is enabled only while the engine works on a window.
# Its old enable is ANDed with "state is neither IDLE nor COMMIT", decoded from
# the five state flops. The scan flops have only QN, so IDLE (00000) is the AND
# of the QN outputs and COMMIT (11111) the NOR of them.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name" }
  return $inst
}
proc new_cell {master name} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { fail "no master $master" }
  if {[$::block findInst $name] ne "NULL"} { fail "cell $name exists already" }
  return [odb::dbInst_create $::block $lib_master $name]
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}
proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { fail "no pin $pin on [$inst getName]" }
  $term connect $net
}

# The router follows every change from here on.
global_route -start_incremental
set gate_vt L
set added {}
set enable_pins {}
foreach engine {x z} {
  set prefix u_${engine}_engine
  set memory [find_inst $prefix.u_edge_store.u_macro]
  set enable_pin [$memory findITerm ce_in]
  set old_enable [$enable_pin getNet]
  if {$old_enable eq "NULL"} { fail "ce_in of [$memory getName] is not connected" }
  set state_nets {}
  for {set bit 0} {$bit < 5} {incr bit} {
    set flop [find_inst "$prefix.state\[$bit\]\$_SDFFE_PP0P_"]
    set state_net [[$flop findITerm QN] getNet]
    if {$state_net eq "NULL"} { fail "QN of [$flop getName] is not connected" }
    lappend state_nets $state_net
  }

  set idle [new_cell AND5x1_ASAP7_75t_$gate_vt eco_${engine}_edge_idle_and]
  set open [new_cell OR5x1_ASAP7_75t_$gate_vt eco_${engine}_edge_uncommitted_or]
  set busy [new_cell INVx1_ASAP7_75t_$gate_vt eco_${engine}_edge_busy_inv]
  set gate [new_cell AND3x1_ASAP7_75t_$gate_vt eco_${engine}_edge_enable_and]
  set idle_net [new_net eco_${engine}_edge_idle]
  set open_net [new_net eco_${engine}_edge_uncommitted]
  set busy_net [new_net eco_${engine}_edge_busy]
  set gated_net [new_net eco_${engine}_edge_enable]
  foreach pin {A B C D E} state_net $state_nets {
    connect $idle $pin $state_net
    connect $open $pin $state_net
  }
  connect $idle Y $idle_net
  connect $open Y $open_net
  connect $busy A $idle_net
  connect $busy Y $busy_net
  $enable_pin disconnect
  connect $gate A $old_enable
  connect $gate B $open_net
  connect $gate C $busy_net
  connect $gate Y $gated_net
  $enable_pin connect $gated_net
  lappend added $idle $open $busy $gate
  dict set enable_pins [$gate getName] $enable_pin
}
global_connect

# PLACEMENT OF THE NEW CELLS
# A decode cell starts at the mean of the pins that it joins, and the
# legalizer puts it in the nearest free sites. Every start cell is locked
# meanwhile.
# The fillers and decaps are taken out and put back afterwards.
proc pin_centre {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} { continue }
      lassign [$other getAvgXY] ok x y
      if {!$ok} { lassign [$other_inst getLocation] x y }
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} { fail "[$inst getName] joins no placed pin" }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The enable gate starts at the memory's pin, so that the long wire stays
# ahead of it on the old enable, whose driver the repair can size.
foreach inst $added {
  if {[dict exists $enable_pins [$inst getName]]} {
    lassign [[dict get $enable_pins [$inst getName]] getAvgXY] ok x y
    if {!$ok} { fail "no shape for the enable pin of [$inst getName]" }
  } else {
    lassign [pin_centre $inst] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $locked {
  lassign [dict get $cells [$inst getName]] master x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
}
if {$moved > 0} { fail "$moved start cells moved" }

# NETS TO ROUTE AGAIN
# Those whose pins changed and the new ones
set rerouted {}
foreach net [$block getNets] {
  if {![signal_net $net]} { continue }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING
global_route -end_incremental
set route_args [route_args $reports/functional_eco_drc.rpt]
detailed_route {*}$route_args
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route {*}$route_args
  set antennas [check_antennas]
}
set violations [router_violations $reports/functional_eco_drc.rpt]

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
# Every cell that is new, has another master or is gone, and every net routed again
set counts [dict create added 0 resized 0 removed 0 fill_added 0 fill_resized 0 fill_removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [expr {[physical_only $inst] ? "fill_" : ""}]
  if {![dict exists $cells $name]} {
    dict incr counts ${kind}added
    puts $changes "cell added $name $master [$inst getLocation]"
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    dict incr counts ${kind}resized
    puts $changes "cell resized $name [lindex [dict get $cells $name] 0] $master"
  }
}
dict for {name record} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set kind [expr {[string match FILLER_* $name] ? "fill_" : ""}]
    dict incr counts ${kind}removed
    puts $changes "cell removed $name [lindex $record 0] [lrange $record 1 2]"
  } elseif {[$inst getLocation] ne [lrange $record 1 2]} {
    fail "cell $name moved"
  }
}
foreach net $rerouted {
  puts $changes "net rerouted [$net getName] [llength [net_pins $net]] pins"
}
note [format "added %d resized %d removed %d fill_added %d fill_resized %d fill_removed %d nets_rerouted %d" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts removed] [dict get $counts fill_added] \
  [dict get $counts fill_resized] [dict get $counts fill_removed] [llength $rerouted]]
note "router_violations $violations antenna_violations $antennas"
note "run_time_s [expr {[clock seconds] - $started}]"
close $changes
if {$violations > 0} {
  write_db ${target}-failed.odb
  puts "functional_eco: FAIL $violations router violations"
  exit 1
}
write_db $target.odb
exec cp $reports/functional_eco_drc.rpt ${target}_drc.rpt
