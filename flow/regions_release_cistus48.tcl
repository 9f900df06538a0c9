# The regions of release 1.2 go (regions_release.tcl) once the correction
# port's output cells are set down at their pins.
set block [ord::get_db_block]

# CORRECTION PORT OUTPUTS AT THEIR PINS
# The 130 correction pins of cistus48 lie in 12.4 um of the east edge below
# the Z column, and the correction region spans the 33 um between the Z root
# and that edge. In cistus48-6 global placement spread the registers that
# drive the port over that region, up to 29 um from their pins, and with 320 ps
# of the 714 ps cycle given to the chip outside, the repair after the clock
# tree put slew and repair buffers between them and their pins, 15 of them
# more than 20 um from their pins. After global placement, each output buffer
# of the port is set down at its pin and the register behind it just west of
# it, for detailed placement to legalize. The input buffer of cor_ready keeps
# its place, so that its hold is not shortened; the register behind cor_valid,
# one of its loads, moves with the outputs (cor_ready's hold at FF went from
# +7.4 to +7.8 ps in sign-off, slack48-1). (Kept in a strip by a region during
# global placement instead, the registers drew the engines' registers away
# from their memories: port-2, cistus48-7.)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffers 0
set registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match cor_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [$bterm getBBox]
  set x [expr {min([$pin xMin], [$core xMax])}]
  set y [expr {max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2)}]
  # Back from the pin through cells with one input, to the register
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver isFixed]} break
    set master [$driver getMaster]
    set x [expr {$x - [$master getWidth]}]
    $driver setLocation $x [expr {max([$core yMin], $y - [$master getHeight] / 2)}]
    if {[$master isSequential]} {
      incr registers
      break
    }
    incr buffers
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}
if {$registers == 0} {
  error "regions: no register behind the correction port's outputs"
}
puts "regions: correction port, $buffers output buffers and $registers registers set down at their pins"
source [file join [file dirname [info script]] regions_release.tcl]
