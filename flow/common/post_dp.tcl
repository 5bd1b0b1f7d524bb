# After the first detailed placement: the spares fixed in place, then, where the design's configuration
# asks for it (PLACE_REPAIR_SETUP), setup repaired on placement parasitics with an ideal clock, so that
# placed timing stands near the period before the clock tree and routing are started. Hold waits for the
# post-route ECO stage, as after the tree.
source $::env(FLOW_COMMON)/spares_fix.tcl

if {[info exists ::env(PLACE_REPAIR_SETUP)] && $::env(PLACE_REPAIR_SETUP)} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose
}
