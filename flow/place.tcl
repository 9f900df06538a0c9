# Clock wires are estimated on M5, where the tree will run, not at the platform's
# mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# OPERAND WINDOW SPACING
# The window's words and select muxes feed every site, and at the placer's
# density their wires overflowed the vertical layers beside them.
set window_cells [get_cells -quiet u_predecoder.u_window.*]
if {[llength $window_cells] == 0} {
  error "place: no operand window cells found"
}
set_placement_padding -instances $window_cells -left 1 -right 1
