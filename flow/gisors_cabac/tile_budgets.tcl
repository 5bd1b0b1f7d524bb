# The top's paths into and out of the tiles, at one corner, written as JSON for scripts/tile_budgets.py,
# which derives the share of the cycle that the top takes outside each tile port
#   ODB, SPEF, SDC, CORNER, SRAM_VIEWS, EXTRA_LIBS (the tile's view of the corner) and OUT come from the
#   environment; OUT.out.json holds, for each tile output port, the worst path from it to each register that
#   it reaches (one report a port), OUT.in.json the worst path into each tile input pin

source [file join [file dirname [info script]] .. common read_corner.tcl]
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set tiles [get_cells -filter "ref_name == cabac_tile"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
puts "tile budgets: [llength $tiles] tiles, [llength $outputs] output pins, [llength $inputs] input pins"
# One report for each output port of the tile, over every copy: a register that several ports reach gets the
# worst path from each port, not only the worst of all
set ports {}
foreach pin $outputs {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
  dict lappend ports $port $pin
}
close [open $::env(OUT).out.json w]
dict for {port pins} $ports {
  report_checks -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json >> $::env(OUT).out.json
}
puts "tile budgets: [dict size $ports] output ports reported"
report_checks -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1 \
  -format json > $::env(OUT).in.json
