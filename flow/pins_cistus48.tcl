set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# MACRO SPANS
# Pins keep clear of the history memories in the west corners, and the scan
# pins of the engines' part, which starts at the X edge-store column.
set history [$block findInst u_history.u_x_ring.u_macro]
set history_height [expr {[[$history getMaster] getHeight] / double($dbu)}]
set engine_west [expr {[[[$block findInst u_x_engine.u_edge_store.u_macro] getBBox] xMin] / double($dbu)}]

# SYNDROME PORT
set span_bottom [expr {$core_bottom + $history_height + 2}]
set span_top [expr {$core_top - $history_height - 2}]
set_io_pin_constraint -pin_names [get_ports {syn_valid syn_ready syn_data[*]}] -region left:$span_bottom-$span_top

# CORRECTION PORT
set span_bottom [expr {$core_bottom + 4}]
set span_top [expr {$core_top - 12}]
set_io_pin_constraint -pin_names [get_ports {cor_valid cor_ready cor_data[*]}] -region right:$span_bottom-$span_top

# SCAN PORTS
set span_left [expr {$core_left + 24}]
set span_right [expr {$engine_west - 4}]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}] -region bottom:$span_left-$span_right

# CLOCK
# The clock enters at the north-east corner, above the correction port.
place_pin -pin_name core_clk -layer M4 -location [list $die_width [expr {$core_top - 3}]] -force_to_die_boundary

# RESET
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region left:*
