# The port registers' strip of regions_cistus48.tcl goes with the other regions.
set block [ord::get_db_block]
set group [$block findGroup correction_port]
if {$group ne "NULL"} {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
set region [$block findRegion correction_port]
if {$region ne "NULL"} { odb::dbRegion_destroy $region }

# CORRECTION PORT BUFFERS AT THEIR PINS
# The port's output buffers are made after the strip is drawn, so global
# placement left some of them 20 to 31 um from their pins, beyond their own
# registers. Each output buffer is set down at its pin, for detailed placement
# to legalize. The input cor_ready keeps its place, so that its hold is not
# shortened.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match cor_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst isFixed]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {min([$pin xMin], [$core xMax]) - $width}]
    set y [expr {max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2)}]
    $inst setLocation $x $y
    incr moved
  }
}
if {$moved == 0} {
  error "regions: no output buffer of the correction port found"
}
puts "regions: $moved correction port output buffers set down at their pins"
source [file join [file dirname [info script]] regions_release.tcl]
