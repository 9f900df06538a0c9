# CHANGE TRACKING
# Pins of a net, so that a change in its connections can be found
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# DETAILED ROUTING
proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

proc route_args {report} {
  set args [list -output_drc $report -verbose 1]
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  return $args
}
