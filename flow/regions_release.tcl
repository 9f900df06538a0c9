# The regions guide global placement alone. Kept for legalization and
# the clock tree, they held the engines' clock buffers out of the bands, and
# the tree's slew at some registers reached 118 ps.
set block [ord::get_db_block]
foreach name {x_engine z_engine correction} {
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion $name]
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
puts "regions: regions released after global placement"
source [file join [file dirname [info script]] scan_stitch.tcl]
