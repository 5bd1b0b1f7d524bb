# Timing repair against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers
# Repair removed the buffer on m_axi_awready to gain on its path, and sign-off wants a buffer at every port
# that switches, so the buffers at the ports are kept from here on.
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} { set_dont_touch $cell }
  }
}

source $::env(FLOW_COMMON)/scan_order.tcl

# Setup only. Hold is repaired on extracted parasitics after routing (eco.tcl), since placement parasitics
# make the tree slower than it will be, and not evenly so.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
