# ROUTING LAYERS OF THE CLOCK TRUNK
# The router's own per-net layer range keeps the trunk on M6 and M7, where the
# trunk rule is written. Sourced from the clock tree and global route hooks.
set trunk [get_nets -quiet {core_clk clock_trunk_*}]
if {[llength $trunk] == 0} { error "trunk_layers: no trunk nets" }
set_net_routing -layers M6-M7 $trunk
puts "trunk_layers: [llength $trunk] trunk nets kept on M6-M7"
