# Slack of the metal-only ECO's new paths in one mode and corner: into and out of each new flop, and the
# shift links that join it to its chain
#   ODB, SPEF, SDC, CORNER, SRAM_VIEWS, EXTRA_LIBS and BINDING (the binding report) come from the environment

source [file join [file dirname [info script]] .. common read_corner.tcl]
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc slack_of {paths} {
  if {![llength $paths]} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(BINDING)]
gets $report
while {[gets $report line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] ne "flop"} continue
  set role [lindex $fields 1]
  set flop [lindex $fields 2]
  set si [get_pins $flop/SI]
  set d [get_pins $flop/D]
  set clock [get_pins $flop/CLK]
  set link_in [slack_of [find_timing_paths -to $si -path_delay min]]
  set out_hold [slack_of [find_timing_paths -from $clock -path_delay min]]
  set data_setup [slack_of [find_timing_paths -to $d -path_delay max]]
  set data_hold [slack_of [find_timing_paths -to $d -path_delay min]]
  set out_setup [slack_of [find_timing_paths -from $clock -path_delay max]]
  puts "eco links $::env(CORNER) $role $flop: hold into SI $link_in, hold from the flop $out_hold,\
 setup into D $data_setup, hold into D $data_hold, setup from the flop $out_setup"
}
close $report
