# SRAM clock pins onto the register tree, then timing repair against the built tree

# Leaf nets of the ungated tree
# A leaf net is driven by a tree buffer and reaches register clock pins. Walking back from its driver must
# reach the clock port through buffers alone, or the SRAM would sit behind a clock gate.
proc ungated_leaf {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return 0 }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} { return 0 }
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return 0 }
    set up [$input getNet]
    if {[llength [$up getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$up getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  }
  return 0
}

# The net below the tree's root buffer, found by walking up from a leaf through the tree's buffers
proc trunk_net {leaf} {
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "" || [llength [$input getBTerms]]} { return $net }
    set net $input
  }
  return $net
}

# An SRAM clock pin gets a buffer of its own, placed beside the pin and fed from the trunk, the net below the
# root buffer. The SRAM views ask for 50 ps of hold on every input, so the SRAMs are clocked ahead of the
# flops that drive their pins, about one buffer level early. A read has over 800 ps of setup slack at SS,
# which the earlier clock only adds to, and the pins' setup from their registers loses what hold gains.
proc hang_on_trunk {pin leaf x y} {
  set block [ord::get_db_block]
  set trunk [trunk_net $leaf]
  set name "sram_clock_[incr ::sram_clock_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $trunk }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $pin connect $net
  return [$trunk getName]
}

set ::sram_clock_buffers 0
set block [ord::get_db_block]
set leaves {}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaves [$net getName]]} { dict set leaves [$net getName] [ungated_leaf $net] }
  if {[dict get $leaves [$net getName]]} { lappend sinks [list [$net getName] {*}[[$iterm getInst] getLocation]] }
}

puts "post_cts: [llength $sinks] flops on [llength [lsearch -all [dict values $leaves] 1]] ungated leaf nets of [dict size $leaves]"

# Each SRAM clock pin is fed beside the leaf net of the nearest flop, one pin to a leaf
set taken {}
set trunks {}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin_name old_net
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink name sink_x sink_y
    if {$name in $taken} continue
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $old_net]
    puts "post_cts: no leaf net for [$inst getName]/$pin_name, left on $old_net"
  } else {
    lappend taken $best
    lappend trunks [hang_on_trunk $iterm [$block findNet $best] $x $y]
  }
}
puts "post_cts: [llength $::sram_clock_pins] SRAM clock pins on [lsort -unique $trunks], beside the leaf nets [join $taken]"

global_connect
detailed_placement

# Timing against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_COMMON)/scan_order.tcl

# Setup only. Hold is repaired on extracted parasitics after routing (eco.tcl), since placement parasitics
# make the tree slower than it will be, and not evenly so.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
