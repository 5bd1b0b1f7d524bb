# Flat clock arrival and boundary timing of the routed top with the routed tiles, at one corner
#   CORNER (ss or ff), TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, SDC, SRAM_VIEWS and REPORT come from the
#   environment

source [file join [file dirname [info script]] ../common/read_corner.tcl]

# Both levels as netlists, each with its own extraction
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gisors_cabac
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == cabac_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Register clock arrival, split between the top's own flops and each tile's
# The tiles' SRAM read clocks count as register clocks here. They are clocked early on purpose, so they are
# left out of the flops' figures.
set arrivals [lindex [dict values [::clock_arrival::sinks core_clk]] 0]
set arrivals [dict filter $arrivals script {pin time} { expr {![string match fake* [get_property [get_property $pin instance] ref_name]]} }]
set groups {}
dict for {pin time} $arrivals {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_tile_[ns][0-3])/} $name -> group
  dict lappend groups $group $time
}
set all [dict values $arrivals]
puts "corner $tag, layout $::env(TOP_NETLIST)"
proc summary {label times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s flops %5d  min %.1f  mean %.1f  max %.1f  spread %.1f" $label [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
foreach group [lsort [dict keys $groups]] {
  summary $group [dict get $groups $group]
}
summary all $all

# Register port flops, behind the divider gate
summary cfg_clk [dict values [lindex [dict values [::clock_arrival::sinks cfg_clk]] 0]]

# Each tile's clk pin, and the tile's own tree from there to its flops, midway between early and late
foreach tile [lsort [lmap tile $tiles { get_full_name $tile }]] {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $tile/clk]]
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $tile/clk"
  }
  set pin [expr {($early + $late) / 2}]
  set times [lsort -real [dict get $groups $tile]]
  puts [format "%-10s clk pin %.1f  tree min %.1f  max %.1f" $tile $pin \
    [expr {[lindex $times 0] - $pin}] [expr {[lindex $times end] - $pin}]]
}

# Paths across the tile boundary, and the worst anywhere
set boundary [get_pins -of_objects $tiles]
report_checks -path_delay max -through $boundary -group_path_count 3 -digits 1 > $::env(REPORT)
report_checks -path_delay min -through $boundary -group_path_count 3 -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT)
puts "boundary setup wns [format %.1f [get_property [lindex [find_timing_paths -through $boundary -path_delay max] 0] slack]]"
puts "boundary hold wns [format %.1f [get_property [lindex [find_timing_paths -through $boundary -path_delay min] 0] slack]]"
puts "setup wns [format %.1f [worst_slack -max]]"
puts "hold wns [format %.1f [worst_slack -min]]"
