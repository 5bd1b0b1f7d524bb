# Setup paths of a routed layout at one corner, in one mode, written as JSON for scripts/path_classes.py,
# which sorts them into classes and says what limits each
#   ODB, SPEF, SDC, CORNER, SRAM_VIEWS, EXTRA_LIBS (hardened blocks' views of the corner), OUT and
#   SLACK_MAX_NS (endpoints with less setup slack are written, worst path each) come from the environment

source [file join [file dirname [info script]] read_corner.tcl]
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}
read_db $::env(ODB)
read_spef $::env(SPEF)
# The port budgets sit at the built tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX_NS) \
  -format json > $::env(OUT)
puts "path classes: [worst_slack -max] worst setup slack, [llength [get_cells *]] cells"
