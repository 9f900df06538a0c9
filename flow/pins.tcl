set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]

# MACRO SPANS
# Pins keep clear of the history memories in the west corners. The engines
# take the east part, as wide as a root memory is tall.
set db [ord::get_db]
set history [$db findMaster fakeram_256x64]
set root [$db findMaster fakeram7_2048x39]
set history_height [expr {[$history getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set engine_west [expr {([$core xMax] - [$root getHeight]) / double($dbu)}]

# SYNDROME PORT
set span_bottom [expr {$core_bottom + $history_height + 2}]
set span_top [expr {$core_top - $history_height - 2}]
set syndrome [get_ports {syn_valid syn_ready syn_data[*]}]
set_io_pin_constraint -pin_names $syndrome -region left:$span_bottom-$span_top

# CORRECTION PORT
set span_bottom [expr {$core_bottom + 4}]
set span_top [expr {$core_top - 12}]
set correction [get_ports {cor_valid cor_ready cor_data[*]}]
set_io_pin_constraint -pin_names $correction -region right:$span_bottom-$span_top

# SCAN PORTS
# West of the engines, clear of the south-west history memory.
set span_left [expr {$core_left + 24}]
set span_right [expr {$engine_west - 4}]
set scan [get_ports {scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $scan -region bottom:$span_left-$span_right

# CLOCK
# The clock enters at the north-east corner, above the correction port.
set clock_y [expr {$core_top - 3}]
place_pin -pin_name core_clk -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary

# RESET
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
