# Flat timing of the routed top with its routed tiles, in one mode at one corner
#   MODE, CORNER (ss, tt or ff), SDC, TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, SRAM_VIEWS, REPORT and
#   RESULT come from the environment. flat_timing.py reads RESULT, whose last line is "end".

set corner $::env(CORNER)
set result [open $::env(RESULT) w]
proc emit {args} { puts $::result [join $args \t] }
emit run $::env(MODE) $corner
foreach name {SDC TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  emit input [string tolower $name] $::env($name)
}

# Cell and SRAM views of the corner
source [file join [file dirname [info script]] ../common/read_corner.tcl]

# Both levels, each with its own extraction
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gisors_cabac
set tiles [get_cells -filter "ref_name == cabac_tile"]
if {[llength $tiles] != 8} { error "expected 8 cabac_tile instances, found [llength $tiles]" }
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Constraints
# The port budgets count from the flop nearest the mean clock arrival, which the SDC picks as it is read, so
# the parasitics come first. The tiles' clock pins are held while it is read, so that the pick is among the
# top's own flops, as in sign-off, where the tiles are macros. Without that, func_north_off can pick a
# north tile's flop, whose clock the mode stops, and every port then counts from time zero.
set tile_clocks [get_pins -of_objects $tiles -filter "name == clk"]
if {[llength $tile_clocks] != [llength $tiles]} { error "not every tile has a clk pin" }
set_case_analysis 0 $tile_clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The flop that each clock's port budgets count from
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $reference -reference_pin]
  emit reference [get_name $clock] [expr {$at < 0 ? "none" : [get_full_name [lindex $reference $at+1]]}]
}
unset_case_analysis $tile_clocks
set_propagated_clock [all_clocks]

# Slack, total negative slack and failing endpoints
foreach {side check} {max setup min hold} {
  set failing [sta::endpoint_violation_count $side]
  emit $check [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]] $failing
}

# Worst paths anywhere and across the tile boundary
set boundary [get_pins -of_objects $tiles]
close [open $::env(REPORT) w]
proc section {title args} {
  set file [open $::env(REPORT) a]
  puts $file "==== $title\n"
  close $file
  report_checks -group_path_count 5 -endpoint_path_count 1 -digits 1 {*}$args >> $::env(REPORT)
}
section "setup, worst paths of each group" -path_delay max
section "hold, worst paths of each group" -path_delay min
section "setup across the tile boundary" -path_delay max -through $boundary
section "hold across the tile boundary" -path_delay min -through $boundary
proc worst {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    emit $label none
    return
  }
  set path [lindex $paths 0]
  emit $label [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
worst worst_setup max
worst worst_hold min
worst boundary_setup max -through $boundary
worst boundary_hold min -through $boundary

# Worst endpoints inside the tiles, to set against the tile's own sign-off
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set inside {}
set pins [get_pins -of_objects [concat $gates $macros] -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $pins] {
  if {[string match u_tile_* [get_full_name $pin]] && ![sta::is_clock $pin]} { lappend inside $pin }
}
worst tiles_setup max -to $inside
worst tiles_hold min -to $inside

# Untimed endpoints and unannotated drivers
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
set untimed [dict create top 0]
foreach tile $tiles { dict set untimed [get_full_name $tile] 0 }
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set level top
  regexp {^\s*(u_tile_[ns][0-3])/} $line -> level
  dict incr untimed $level
}
if {[tcl::mathop::+ {*}[dict values $untimed]] != $unconstrained} {
  error "check_setup listed other than the $unconstrained unconstrained endpoints it counted"
}
dict for {level count} $untimed {
  emit unconstrained $level $count
}
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read report_parasitic_annotation"
}
emit unannotated $bare $partial

# Clock arrival at every flop of both levels, by level and over all
proc spread {label times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  emit arrival $label [llength $times] [format %.1f [lindex $times 0]] [format %.1f $mean] \
    [format %.1f [lindex $times end]] [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]]
}
set levels {}
set everything {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [lindex [dict values [::clock_arrival::sinks $name]] 0]
  if {![dict size $arrivals]} continue
  spread $name [dict values $arrivals]
  dict for {pin time} $arrivals {
    set level top
    regexp {^(u_tile_[ns][0-3])/} [get_full_name $pin] -> level
    dict lappend levels $level $time
    lappend everything $time
  }
}
foreach level [lsort [dict keys $levels]] {
  spread $level [dict get $levels $level]
}
spread all $everything

emit end
close $result
