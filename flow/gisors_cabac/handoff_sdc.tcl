# Hand-off constraints: each mode's SDC with the port budgets' reference pins written out
#   NETLIST, SPEF_SS, SPEF_TT, SPEF_FF, TILE_VIEWS, MODE, SDC_DIR, OUT_DIR and RUN come from the environment
# The committed SDCs place the port budgets at the mean clock arrival through a helper of the sign-off
# command, which an integration team does not have. The helper returns the clock and a register's clock
# pin whose arrival lies nearest the mean at every corner, so all three corners are loaded here and the
# pin that it gives is written into a copy of the mode's SDC, with any SDC that it sources written in place.
# One mode is read in a session.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The sequential views come from scripts/icg_views.py, whose clock gates pass the clock while their test
# enable is held at 1, as in the shift mode; the kit's own views leave every register behind them untimed.
set seq_dir $::env(SEQ_VIEWS)
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners ss tt ff
foreach corner {ss tt ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $view_dates {
      read_liberty -corner $corner [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/cabac_tile_${corner}.lib
}
read_verilog $::env(NETLIST)
link_design gisors_cabac
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# The text of an SDC with the files that it sources put in their place
proc inline {path} {
  set text ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      append text "# from $name\n[inline [file join [file dirname $path] $name]]"
    } else {
      append text "$line\n"
    }
  }
  close $handle
  return $text
}

set mode $::env(MODE)
set sdc $::env(SDC_DIR)/gisors_cabac.$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set text [inline $sdc]
set resolved {}
foreach call [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]] {
  regexp {at_mean_arrival (\w+)} $call -> clock
  lassign [at_mean_arrival $clock] -> name -> pin
  set pin_name [get_full_name $pin]
  set text [string map [list $call "\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"] $text]
  lappend resolved "$clock $pin_name"
  puts "handoff sdc: $mode $clock at $pin_name"
}
set text [string map [list "source /opt/signoff/sdc.tcl\n" ""] $text]
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
  error "handoff sdc: $mode still names the sign-off helper"
}
set handle [open $::env(OUT_DIR)/gisors_cabac.$mode.sdc w]
puts $handle "# Written by flow/gisors_cabac/handoff_sdc.tcl from [file tail $::env(SDC_DIR)]/gisors_cabac.$mode.sdc on the layout of"
puts $handle "# run $::env(RUN): each port budget counts from the clock pin named below, whose arrival lies nearest"
puts $handle "# the mean register clock arrival at SS, TT and FF."
foreach entry $resolved { puts $handle "#   [lindex $entry 0]: [lindex $entry 1]" }
puts -nonewline $handle $text
close $handle
