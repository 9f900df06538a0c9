source [file join [file dirname [info script]] place.tcl]

# ENGINE REGIONS
# Each engine's cells are kept in its band, from the far edge of its memory
# column or row to its root's pin face. The global placer otherwise leaves a cluster
# of one engine behind the roots, where it landed early, and no later step
# moves it through the macros. A cell belongs to the unit of the nearest
# register or memory that it feeds, found level by level backwards from
# every register and memory at once; with the registers alone in the regions,
# their logic stayed outside and the placer pinned them to the regions' edges.
# The regions are inclusive, so other cells may stand in them too.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc unit_of {name} {
  if {[regexp {^(u_x_engine|u_z_engine|u_correction)\.} $name -> unit]} { return $unit }
  return other
}

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    dict set owner [$inst getName] [unit_of [$inst getName]]
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $owner [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $owner [$source getName]] || [[$source getMaster] getType] ne "CORE"} continue
      dict set owner [$source getName] $unit
      lappend queue $source
    }
  }
}

foreach engine {x z} {
  if {[$block findRegion ${engine}_engine] ne "NULL"} continue
  set root [[$block findInst u_${engine}_engine.u_root_store.u_macro] getBBox]
  set edge [[$block findInst u_${engine}_engine.u_edge_store.u_macro] getBBox]
  # An upright root has its band beside it over the core's height, a turned
  # one above or below it over its own length.
  if {[$edge xMax] <= [$root xMin]} {
    set band [list [$edge xMin] [$core yMin] [$root xMin] [$core yMax]]
  } elseif {[$edge xMin] >= [$root xMax]} {
    set band [list [$root xMax] [$core yMin] [$edge xMax] [$core yMax]]
  } elseif {[$edge yMin] >= [$root yMax]} {
    set band [list [$root xMin] [$root yMax] [$root xMax] [$edge yMin]]
  } else {
    set band [list [$root xMin] [$edge yMax] [$root xMax] [$root yMin]]
  }
  set region [odb::dbRegion_create $block ${engine}_engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$band
  set group [odb::dbGroup_create $region ${engine}_engine]
  set cells 0
  dict for {name unit} $owner {
    if {$unit ne "u_${engine}_engine"} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr cells
  }
  puts "regions: $engine engine, $cells cells in the band"
}

# CORRECTION PORT REGION
# The correction buffer and the port's own buffers are kept at the port's pins,
# at the south end of the east edge, below the Z column. Without the region the
# placer drew the buffer west of the roots, to the residual flips and the X
# masks that it merges, and its 128 outputs crossed the roots to the pins with
# 230 ps edges.
if {[$block findRegion correction] eq "NULL"} {
  set root [[$block findInst u_z_engine.u_root_store.u_macro] getBBox]
  set column [[$block findInst u_z_engine.u_edge_store.u_macro] getBBox]
  set handoff [[$block findInst u_handoff.u_z_ring.u_macro] getBBox]
  set region [odb::dbRegion_create $block correction]
  $region setRegionType INCLUSIVE
  if {[$root xMax] < [$column xMin]} {
    set top [expr {min([$column yMin], [$handoff yMin])}]
    odb::dbBox_create $region [$root xMax] [$core yMin] [$core xMax] $top
  } else {
    # Turned roots: between the two memory rows at the east end, as wide as a row
    set x_column [[$block findInst u_x_engine.u_edge_store.u_macro] getBBox]
    odb::dbBox_create $region [$x_column xMin] [$x_column yMax] [$core xMax] [$column yMin]
  }
  set group [odb::dbGroup_create $region correction]
  set cells 0
  dict for {name unit} $owner {
    if {$unit ne "u_correction"} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr cells
  }
  foreach bterm [$block getBTerms] {
    if {![string match cor_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
      $group addInst $inst
      incr cells
    }
  }
  puts "regions: correction port, $cells cells at its pins"
}
