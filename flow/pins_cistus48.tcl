set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# MACRO SPANS
# The history memories stand in the west corners and the turned roots along
# the north and south edges of the east part.
set db [ord::get_db]
set history_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set root [$db findMaster fakeram7_2048x39]
set root_length [expr {[$root getHeight] / double($dbu)}]
set root_depth [expr {[$root getWidth] / double($dbu)}]
set engine_west [expr {$core_right - 4.0 - $root_length}]

# SYNDROME PORT
set span_bottom [expr {$core_bottom + $history_height + 2}]
set span_top [expr {$core_top - $history_height - 2}]
set_io_pin_constraint -pin_names [get_ports {syn_valid syn_ready syn_data[*]}] -region left:$span_bottom-$span_top

# CORRECTION PORT
# Between the roots' ends, which stand 4 um from the east edge
set span_bottom [expr {$core_bottom + $root_depth + 2}]
set span_top [expr {$core_top - $root_depth - 2}]
set_io_pin_constraint -pin_names [get_ports {cor_valid cor_ready cor_data[*]}] -region right:$span_bottom-$span_top

# SCAN PORTS
# West of the south root, clear of the south-west history memory
set span_left [expr {$core_left + 24}]
set span_right [expr {$engine_west - 4}]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}] -region bottom:$span_left-$span_right

# CLOCK
# The clock enters at the north-east corner, beside the north root's end.
place_pin -pin_name core_clk -layer M4 -location [list $die_width [expr {$core_top - 3}]] -force_to_die_boundary

# RESET
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region left:*

