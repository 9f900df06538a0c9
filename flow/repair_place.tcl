# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
