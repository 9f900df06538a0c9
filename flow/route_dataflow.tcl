source [file join [file dirname [info script]] route.tcl]

# SETUP ONLY ON GLOBAL ROUTES
# Hold is repaired after the tree and again on the routed extraction, not on
# the global routes' estimates. In route-8 the repair here padded 364 ends
# with 2,709 hold cells while its worst end sat 1 ps under the margin, and
# 82% of those cells were spare on the final extraction.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$args -verbose
}
