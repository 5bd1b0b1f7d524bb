# Hold-repair cells of a routed layout, each with the worst hold path through it, in one mode and one corner
#   ODB, SPEF, SDC, CORNER (ss, tt or ff), SRAM_VIEWS, OUT (a CSV file) and optionally EXTRA_LIBS (hardened
#   blocks' views of this corner) come from the environment
# Only one corner is loaded, as in sign-off, so a divided clock keeps its own corner's latency.

source [file join [file dirname [info script]] read_corner.tcl]
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Pin classes
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $master]} { return "SRAM [regsub {_in$|_out$} $name {}]" }
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} { return "block $name" }
  if {[string match ICG* $master]} { return "clock gate $name" }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    switch -glob -- $name {
      D { return "flop D" }
      SI { return "flop SI" }
      SE { return "flop SE" }
      Q* { return "flop Q" }
      default { return "flop $name" }
    }
  }
  return "logic $master/$name"
}

set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set csv [open $::env(OUT) w]
puts $csv "cell,master,area_um2,slack_ps,skew_ps,margin_ps,startpoint,start_class,endpoint,end_class"
set count 0
set untimed 0
foreach inst [get_cells -filter "name =~ hold*"] {
  set master [get_property $inst ref_name]
  set lib_cell [[ord::get_db] findMaster $master]
  set area [expr {double([$lib_cell getWidth]) * [$lib_cell getHeight] / $::dbu / $::dbu}]
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -through $out -path_delay min] 0]
  incr count
  if {$path eq "" || [$path check_role] eq ""} {
    incr untimed
    puts $csv "[get_full_name $inst],$master,[format %.5f $area],,,,,,,untimed"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # The skew is the capture clock's lateness over the launch clock's, which a hold path must cover
  puts $csv [join [list [get_full_name $inst] $master [format %.5f $area] \
    [format %.2f [expr {[$path slack] * 1e12}]] [format %.2f [expr {-[$path clk_skew] * 1e12}]] \
    [format %.2f [expr {[$path margin] * 1e12}]] [get_full_name $start] [pin_class $start] \
    [get_full_name $end] [pin_class $end]] ,]
}
close $csv
puts "hold cells: $count, untimed in this mode: $untimed"
puts "hold wns [format %.2f [worst_slack -min]]"
