set target $::env(DAMAGE_TARGET)
set reports [file dirname $target]
file mkdir $reports

# ROUTED DESIGN, BOTH CORNERS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DAMAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CISTUS_FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "eco_damage: before setup_wns_ps %.1f hold_wns_ps %.1f" [worst_slack -max] [worst_slack -min]]

global_route -start_incremental
set touched {}
proc touch {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

# SETUP DAMAGE
# The strongest driver on each of the worst paths that has a smaller size of
# its own kind takes the smallest allowed one, until setup fails by 15 ps.
proc smallest_size {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> kind size strong vt]} { return "" }
  set best ""
  set best_size $size
  foreach candidate [[$master getLib] getMasters] {
    if {[regexp "^[string map {. \\.} $kind]x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> other]
        && $other < $best_size} {
      set best $candidate
      set best_size $other
    }
  }
  return $best
}
set downsized {}
while {[worst_slack -max] > -15 && [llength $downsized] < 6} {
  set choice ""
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set choice_size 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $inst in $downsized} { continue }
      set smaller [smallest_size [$inst getMaster]]
      if {$smaller eq ""} { continue }
      regexp {x(\d+)} [[$inst getMaster] getName] -> size
      if {$size > $choice_size} {
        set choice $inst
        set choice_size $size
        set choice_master $smaller
      }
    }
    if {$choice ne ""} { break }
  }
  if {$choice eq ""} { break }
  puts "eco_damage: [$choice getName] [[$choice getMaster] getName] -> [$choice_master getName]"
  $choice swapMaster $choice_master
  lappend downsized $choice
  touch $choice
}

# LIMIT DAMAGE
# Buffers and inverters outside the clock tree take their smallest size, those
# with the most loads first, until a slew or capacitance limit fails.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  lappend candidates [list [llength [$net getITerms]] $inst]
}
set limited {}
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || [llength $limited] >= 20} { break }
  set inst [lindex $candidate 1]
  set smaller [smallest_size [$inst getMaster]]
  if {$smaller eq "" || $inst in $downsized} { continue }
  puts "eco_damage: [$inst getName] [[$inst getMaster] getName] -> [$smaller getName], [lindex $candidate 0] pins on its output"
  $inst swapMaster $smaller
  lappend limited $inst
  touch $inst
}

# HOLD DAMAGE
# Hold buffers on the worst hold paths are taken out, their loads moved to the
# buffer's input net, until hold fails by 5 ps or those paths hold none.
set removed 0
while {[worst_slack -min] > -5 && $removed < 6} {
  set found ""
  foreach path [find_timing_paths -path_delay min -group_path_count 50] {
    foreach point [get_property $path points] {
      set name [get_full_name [[get_property $point pin] instance]]
      if {[string match hold* $name]} {
        set found [$block findInst $name]
        break
      }
    }
    if {$found ne ""} { break }
  }
  if {$found eq ""} { break }
  set input [[$found findITerm A] getNet]
  set output [[$found findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} { break }
  puts "eco_damage: hold buffer [$found getName] removed"
  dict set touched [$input getName] 1
  foreach term [$output getITerms] {
    if {[$term getInst] ne $found} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $found
  odb::dbNet_destroy $output
  incr removed
}
puts [format "eco_damage: after %d downsized on setup paths, %d against limits and %d hold buffers removed: setup_wns_ps %.1f hold_wns_ps %.1f slew %d capacitance %d fanout %d" \
  [llength $downsized] [llength $limited] $removed [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# ROUTING OF THE DAMAGE
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $target.drc.rpt -verbose 1
write_db $target.odb
