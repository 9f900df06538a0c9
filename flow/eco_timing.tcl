set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set constraints [dict create \
  func $::env(CISTUS_ROOT)/constraints/func.sdc \
  flow $::env(CISTUS_FLOW_SDC) \
  shift $::env(CISTUS_ROOT)/constraints/shift.sdc]
set corner_libs [dict create SS SLOW_LIB_FILES FF FAST_LIB_FILES]
if {![dict exists $corner_libs $corner] || ![dict exists $constraints $mode]} {
  error "eco_timing: no corner $corner or mode $mode"
}

# ONE CORNER, ONE MODE
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]

# FIGURES
set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts [format "eco_timing: %-6s %s %-5s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %6.1f hold_tns_ps %8.1f slew %d capacitance %d fanout %d" \
  $::env(ECO_STAGE) $corner $mode {*}$figures]
