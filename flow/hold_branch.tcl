# HOLD ON THE SHORT PATH'S OWN BRANCH
# Hold repair leaves an end under its margin where a path with little setup
# slack ends at the same pin, since any delay there lengthens that path too.
# Such an end gets a delay cell on the first net of its short path instead,
# before the one load pin that the short path takes, up to three deep. A cell
# that leaves a path through it under the setup margin is taken out again.
# Sourced by the ECO stage, with the margins of that stage.
set branch_cells $::env(HOLD_BRANCH_CELLS)
set branch_setup_margin $::env(HOLD_BRANCH_SETUP_MARGIN)
unset_dont_use $branch_cells
set branch_added 0
set branch_left {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  set end [get_full_name [get_property $path endpoint]]
  set branch ""
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set branch $pin
    break
  }
  if {$branch eq ""} {
    lappend branch_left $end
    continue
  }
  set fixed 0
  for {set depth 0} {$depth < 3 && !$fixed} {incr depth} {
    set slack [get_property [get_pins $end] slack_min]
    if {$slack >= $hold_margin} { set fixed 1; break }
    set cell [lindex $branch_cells [expr {min(3, int(($hold_margin - $slack) / 12.0))}]]
    set inst [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $branch]] -buffer_name hold_branch -net_name hold_branch_net]
    set output [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"]
    if {[get_property $output slack_max] < $branch_setup_margin} {
      remove_buffers [get_cells [get_full_name $inst]]
      break
    }
    incr branch_added
    set branch [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == input"]
  }
  if {[get_property [get_pins $end] slack_min] < $hold_margin} { lappend branch_left $end }
}
set_dont_use $branch_cells
note [format "hold_branch: %d delay cells on short paths' own branches, %d ends left under %.1f ps%s" \
  $branch_added [llength $branch_left] $hold_margin [expr {[llength $branch_left] ? ": [lrange $branch_left 0 4]" : ""}]]
