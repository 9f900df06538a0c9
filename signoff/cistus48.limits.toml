kind = "block"
kit = "asap7"
cells = 101700

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# SYNDROME PORT
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# CORRECTION PORT
[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# SCAN PORTS
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# THROUGHPUT
# 1.5 us rounds at 1.40 GHz
[[goal]]
figure = "bench_round_cycles"
max = 2100

# OUTLINE
# 63% starting utilization of the 48-lane netlist, core as tall as an upright
# cluster-root memory (1.44:1): die 242.460 x 169.020 um
[[goal]]
figure = "die_area_um2"
max = 41000
