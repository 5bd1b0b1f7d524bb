# Post-route ECO: setup and hold repair on extracted parasitics, placed and routed again in place
#   ODB (routed, filled), OUT_ODB, SDC, REPORT, LAYERS (such as M2-M6), HOLD_MARGIN and SETUP_MARGIN (ps),
#   DONT_USE, FLOW_HOME and optionally EXTRA_LIBS_SLOW and _FAST (hardened blocks) come from the environment
# Hold is repaired here alone: the tree stage and global route repair setup only, because their estimates
# of the tree are slower than the routed tree and unevenly so. This stage reads the routed wires, so its
# margin covers only the difference between flat and block timing. Every cell that it adds or resizes is
# reported, and a run that changes nothing says so.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $view_dates {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  set extra EXTRA_LIBS_[string toupper $corner]
  if {[info exists ::env($extra)]} {
    foreach lib $::env($extra) { read_liberty -corner $corner $lib }
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
set_global_routing_layer_adjustment $::env(LAYERS) 0.25
set_dont_use $::env(DONT_USE)

# Extracted parasitics, read into both corners
proc extract_both {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set spef [file rootname $::env(OUT_ODB)].spef
extract_both $spef

proc slacks {label} {
  set line "$label:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "eco: $line"
  return $line
}
set before [slacks before]

# Cells before the repair, fillers aside
set fillers {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fillers $master 1
    continue
  }
  dict set masters [$inst getName] $master
}

# Port buffers keep their size. The kit's hold buffers are usable here, and a port buffer sized down to one
# could not drive the wire outside the block.
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match BUF* [get_property $cell ref_name]]} { set_dont_touch $cell }
  }
}

# Repair, with the routed wires of untouched nets kept
remove_fillers
global_route -start_incremental

# Only the ends that miss the margin are repaired, and no cell that is in place moves. Left to itself, the
# repair also pads ends that meet the margin narrowly: on an earlier top it found 457 ends that missed it and
# added 2,055 cells.
# The router's own options for this (ROUTER_ECO_ARGS) come from the tool settings.
set router_args [expr {[info exists ::env(ROUTER_ECO_ARGS)] ? $::env(ROUTER_ECO_ARGS) : ""}]
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -repair_tns 100 \
  {*}$router_args -verbose

# Only new and resized cells move in legalization
set changed {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added "$name $master"
    lappend changed $inst
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized "$name [dict get $masters $name] $master"
    lappend changed $inst
  }
}
set removed [lmap name [dict keys $masters] { expr {[$block findInst $name] eq "NULL" ? "$name [dict get $masters $name]" : [continue]} }]
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins moved or changed lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $changed] || [llength $removed]} {
  detailed_route -bottom_routing_layer [lindex [split $::env(LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(LAYERS) -] 1] -output_drc [file rootname $::env(REPORT)]_drc.rpt -verbose 1
}
filler_placement [dict keys $fillers]
global_connect
check_placement

# Timing on the new wires
extract_both $spef
set after [slacks after]

set report [open $::env(REPORT) w]
puts $report "# ECO on $::env(ODB)"
puts $report "# $before"
puts $report "# $after"
puts $report "# [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [dict size $nets] nets routed again"
if {![llength $added] && ![llength $resized] && ![llength $removed]} {
  puts $report "# nothing changed"
}
foreach line $added { puts $report "added $line" }
foreach line $resized { puts $report "resized $line" }
foreach line $removed { puts $report "removed $line" }
close $report
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [dict size $nets] nets routed again"

write_db $::env(OUT_ODB)
