# Abstract of a placed or routed block: the timing view of one corner, and at SS the LEF
#   ODB, SDC, CORNER (ss, tt or ff), OUT, SRAM_VIEWS and, for a routed block, SPEF come from the environment
# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# clock-to-output, which hides hold at the top.

source [file join [file dirname [info script]] read_corner.tcl]

read_db $::env(ODB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_${corner} -cell_name $design $::env(OUT)/${design}_${corner}.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
