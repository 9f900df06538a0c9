# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry 10% each way.
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# MODE
# Every flop loads from its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The functional ports are held by the tester and take the scan budget.
set functional_inputs [get_ports {syn_valid syn_data[*] cor_ready}]
set functional_outputs [get_ports {syn_ready cor_valid cor_data[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# RESET
# core_rst_n is asynchronous to core_clk and is synchronized on both edges, so
# only its flight to the first synchronizer stage is bounded, to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on core_rst_n because it has no timing relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
