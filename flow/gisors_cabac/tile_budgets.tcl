# The top's paths into and out of the tiles, at one corner, written as JSON for scripts/tile_budgets.py,
# which derives the share of the cycle that the top takes outside each tile port
#   ODB, SPEF, SDC, CORNER, SRAM_VIEWS, EXTRA_LIBS (the tile's view of the corner) and OUT come from the
#   environment; OUT.out.json holds the worst path through each tile output pin, OUT.in.json the worst path
#   into each tile input pin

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
report_checks -path_delay max -through $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format json > $::env(OUT).out.json
report_checks -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1 \
  -format json > $::env(OUT).in.json
