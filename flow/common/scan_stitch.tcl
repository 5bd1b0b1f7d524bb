# Scan stitch by location: the core is cut into as many vertical stripes as there are chains, and each chain
# runs up the left half of its stripe and back down the right half, so it starts and ends near the bottom edge.

set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }

# A chain must not end on a synchronizer's stage, or the crossing check fails, nor on a register with a large
# fan-out: scan_out would be tapped off that register's buffer tree (the reset register's, in release 1.1.1).
set ::sync_stage {*sync*}
set ::end_fanout 8

# Loads of a net, counted through buffers and inverters
proc fanout {net {depth 0}} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {$depth < 8 && ([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [fanout [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc unfit_end {inst} {
  foreach pattern $::sync_stage {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [fanout $net] > $::end_fanout}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # Move an unfit last flop to the start
  set last [expr {[llength $order] - 1}]
  for {set tries 0} {$tries < $last && [unfit_end [lindex $order $last 0]]} {incr tries} {
    set order [linsert [lreplace $order $last $last] 0 [lindex $order $last]]
  }

  # scan_in drives the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  foreach entry $order {
    set inst [lindex $entry 0]
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} { $shift_in disconnect }
    $shift_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }

  # The last flop drives scan_out, which the RTL ties low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set pins [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $pins] == 1} {
      set tie [[lindex $pins 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $net
  puts "scan stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end 0] getName]"
}
