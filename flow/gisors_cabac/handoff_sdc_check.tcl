# Port timing of the hand-off views alone, in one mode and one corner
#   NETLIST, SPEF, TILE_LIB, SDC (a hand-off SDC, or a committed one to compare with), MODE and CORNER come from
#   the environment
# Only what the integration team receives is read: the kit's cell views, the tile's Liberty view, the
# block's netlist and parasitics and the hand-off SDC.

set corner $::env(CORNER)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The sequential views come from scripts/icg_views.py, whose clock gates pass the clock while their test
# enable is held at 1, as in the shift mode; the kit's own views leave every register behind them untimed.
set seq_dir $::env(SEQ_VIEWS)
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $view_dates {
    read_liberty [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design gisors_cabac
# The parasitics come first, since a committed SDC places its budgets by the routed clock arrival, and
# again after it, since a load that the SDC sets is timed wrongly until they are read once more.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} { return "none" }
  return [format %.2f [get_property $path slack]]
}
set inputs [delete_from_list [all_inputs] [get_ports {core_clk}]]
puts "handoff timing $::env(MODE) $corner input_setup [worst -from $inputs -path_delay max]\
 input_hold [worst -from $inputs -path_delay min] output_setup [worst -to [all_outputs] -path_delay max]\
 output_hold [worst -to [all_outputs] -path_delay min]"
