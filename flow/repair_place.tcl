# SETUP REPAIR
# Registers are never copied, because the register check pairs each netlist
# register with one in the RTL.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -copy_registers off
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
