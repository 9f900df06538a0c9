set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TRUNK ENDS
# The trunk runs from the clock pin at the north-east corner to the centre of
# the lane array, west along M6 and then north or south along M7.
set clock_net [$block findNet core_clk]
set clock_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]

set lane_count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match u_predecoder.u_lanes.* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr lane_count
}
if {$lane_count == 0} { error "clock_trunk: no lane array cells found" }
set centre_x [expr {int($sum_x / $lane_count)}]
set centre_y [expr {int($sum_y / $lane_count)}]

# With CLOCK_TRUNK_END=core the trunk ends at the core's centre instead. A
# lane array that fills the west part of the core puts its centre so far from
# the engines that the tree below it grows by the difference.
set trunk_end lane_array
if {[info exists ::env(CLOCK_TRUNK_END)] && $::env(CLOCK_TRUNK_END) eq "core"} {
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set trunk_end core
}

# TRUNK BUFFERS
# One buffer stands at the pin, the last at the lane array's centre, and the
# others split the path into legs of at most 80 um.
set core [$block getCoreArea]
set east_edge [expr {[$core xMax] - 2 * $dbu}]
set leg_x [expr {$east_edge - $centre_x}]
set leg_y [expr {abs($pin_y - $centre_y)}]
set path_length [expr {$leg_x + $leg_y}]
set legs [expr {int(ceil($path_length / (80.0 * $dbu)))}]
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set buffer_width [$buffer_master getWidth]
set row_height [$buffer_master getHeight]

proc trunk_point {distance} {
  upvar east_edge east_edge leg_x leg_x pin_y pin_y centre_y centre_y
  if {$distance <= $leg_x} {
    return [list [expr {$east_edge - $distance}] $pin_y]
  }
  set rest [expr {$distance - $leg_x}]
  set step [expr {$centre_y >= $pin_y ? $rest : -$rest}]
  return [list [expr {$east_edge - $leg_x}] [expr {$pin_y + $step}]]
}

# Buffers slide along the path off the macros and hard blockages, to the
# nearest free place.
set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend closed [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend closed [$blockage getBBox] }
}
proc is_free {x y} {
  upvar closed closed dbu dbu
  set margin [expr {2 * $dbu}]
  foreach box $closed {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

set driver_net $clock_net
set trunk_nets [list core_clk]
set sinks {}
foreach pin [$clock_net getITerms] { lappend sinks $pin }

for {set index 0} {$index <= $legs} {incr index} {
  set distance [expr {$path_length * $index / double($legs)}]
  for {set slide 0} {$slide < 100 * $dbu} {incr slide [expr {$dbu}]} {
    lassign [trunk_point [expr {max(0, $distance - $slide)}]] x y
    if {[is_free $x $y]} { break }
    lassign [trunk_point [expr {min($path_length, $distance + $slide)}]] x y
    if {[is_free $x $y]} { break }
  }
  set name clock_trunk_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set x [expr {int($x - $buffer_width)}]
  set y [expr {int($y / $row_height) * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_$index]
  [$buffer findITerm Y] connect $driver_net
  lappend trunk_nets clock_trunk_$index
  puts [format "clock_trunk: %s at (%.1f, %.1f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The old sinks, the memories' clock pins among them, move to the end of the
# trunk, so the tree builder balances the memories with the registers. It is
# kept off the trunk itself, which would otherwise get a second root buffer
# at the pin.
foreach pin $sinks {
  $pin disconnect
  $pin connect $driver_net
}
foreach name [lrange $trunk_nets 0 end-1] {
  set_dont_touch [get_nets $name]
}
set ::clock_trunk_nets $trunk_nets
puts [format "clock_trunk: %d legs over %.1f um to the %s centre (%.1f, %.1f) um, %d sinks" \
  $legs [expr {$path_length / double($dbu)}] [regsub _ $trunk_end " "] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $sinks]]
