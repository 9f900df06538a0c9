source [file join [file dirname [info script]] regions_dataflow.tcl]

# CORRECTION PORT REGISTERS BY THEIR PINS
# The 130 correction pins of cistus48 lie in 12.4 um of the east edge below
# the Z column. The correction region above spans the 33 um between the Z root
# and that edge, and the placer spread the registers that drive the port's
# outputs over all of it: in cistus48-6 they stood up to 29 um from their
# pins, and the repair after the clock tree, with 320 ps of the 714 ps cycle
# given to the chip outside, put slew and repair buffers between them and the
# pins, 15 of which stood more than 20 um from their pins. These registers are
# kept, for global placement alone, in a strip along the east edge, from the
# core's bottom edge to the Z hand-off, as deep as three times their own area needs,
# so that the port buffers placed next fall between them and their pins. The
# input cor_ready and its loads stay where they were, so that its hold is not
# shortened.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$block findRegion correction_port] eq "NULL"} {
  set handoff [[$block findInst u_handoff.u_z_ring.u_macro] getBBox]
  # A register drives its pin through an inverter or a buffer or two (the
  # flops give QN), so each output net is traced back through cells with one
  # input until a register is found.
  set registers {}
  set area 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match cor_* [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [$driver getMaster]
      if {[$master isSequential]} {
        if {[lsearch -exact $registers $driver] < 0} {
          lappend registers $driver
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        break
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      if {[llength $inputs] != 1} break
      set net [lindex $inputs 0]
    }
  }
  if {[llength $registers] == 0} {
    error "regions: no register drives an output of the correction port"
  }
  set height [expr {([$handoff yMin] - [$core yMin]) / double($dbu)}]
  set depth [expr {ceil(3.0 * $area / $height)}]
  set region [odb::dbRegion_create $block correction_port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - int($depth * $dbu)}] [$core yMin] [$core xMax] [$handoff yMin]
  set group [odb::dbGroup_create $region correction_port]
  foreach inst $registers {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    $group addInst $inst
  }
  puts [format "regions: correction port, %d output registers (%.1f um2) in the %.0f um along the east edge" [llength $registers] $area $depth]
}
