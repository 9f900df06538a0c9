# Clock wires are estimated on M5, where the tree will run, not at the platform's
# mean of 51 ohm/um.
set_wire_rc -clock -layer M5
