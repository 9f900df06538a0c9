# HOLD ON THE SHORT PATH'S OWN BRANCH
# Hold repair leaves an end under its margin where a path with little setup
# slack ends at the same pin, since any delay there lengthens that path too.
# Such an end gets a delay cell on the first net of its short path instead,
# before the one load pin that the short path takes, up to three deep. A cell
# that leaves a path through it under the setup margin is taken out again.
# HOLD_BRANCH_SETUP_MARGIN lists the setup margins tried in turn, so an end
# that the first cannot mend is mended under the next, and the report names
# the cells placed so. Sourced by the ECO stage, with its hold margin.
set branch_cells $::env(HOLD_BRANCH_CELLS)
set branch_margins $::env(HOLD_BRANCH_SETUP_MARGIN)
unset_dont_use $branch_cells
set branch_added 0
set branch_low {}

proc branch_of {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} { return $pin }
  }
  return ""
}

foreach setup_margin $branch_margins {
  set branch_left {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    set branch [branch_of $path]
    for {set depth 0} {$depth < 3 && $branch ne ""} {incr depth} {
      set slack [get_property $end slack_min]
      if {$slack >= $hold_margin} break
      set cell [lindex $branch_cells [expr {min(3, int(($hold_margin - $slack) / 12.0))}]]
      set inst [get_cells [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $branch]] \
        -buffer_name hold_branch -net_name hold_branch_net]]]
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set setup [get_property $output slack_max]
      if {$setup < $setup_margin} {
        remove_buffers $inst
        break
      }
      incr branch_added
      if {$setup_margin != [lindex $branch_margins 0]} {
        lappend branch_low [format "%s (%.1f ps of setup)" [get_full_name $inst] $setup]
      }
      set branch [get_pins -of_objects $inst -filter "direction == input"]
    }
    if {[get_property $end slack_min] < $hold_margin} { lappend branch_left [get_full_name $end] }
  }
}
set_dont_use $branch_cells

note [format "hold_branch: %d delay cells on short paths' own branches, %d ends left under %.1f ps%s" \
  $branch_added [llength $branch_left] $hold_margin [expr {[llength $branch_left] ? ": [lrange $branch_left 0 4]" : ""}]]
foreach cell $branch_low {
  note "hold_branch: under the first setup margin, $cell"
}

# LIMITS
# A delay cell can leave its load's edge over the slew limit on the
# extracted wires (hold30357 at 321.6 ps against 320 in a build of this
# floorplan), so the limits are repaired once more, with the delay cells
# barred, and then hold once more, for what that repair took back.
repair_design
unset_dont_use $branch_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
set_dont_use $branch_cells
