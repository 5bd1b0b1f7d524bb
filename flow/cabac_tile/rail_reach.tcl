# Row ends beyond the straps' reach
# The rails are fed from M5 by a via stack wherever an M5 strap crosses a row, so no point of a row is farther
# than half the strap pitch from a stack of each rail, except where a row ends short of the next strap. In the
# channel between the west columns of SRAMs the rows ended 2.45 um past the last VSS stack, and a leaf clock
# buffer at that end set the tile's worst drop. Such ends get a placement blockage, so that no cell stands
# beyond the reach that the rest of the core has. Filler cells still fill them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.35 * $dbu)}]

# Vertical M5 straps of each rail: x and the y span
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] <= [$box getDX]} continue
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# End caps and taps, which stand fixed at the row ends, stay outside the blockages
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set cell [$inst getBBox]
  dict lappend fixed [$cell yMin] [list [$cell xMin] [$cell xMax]]
}

set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set start $x0
  set end $x1
  foreach net_name {VDD VSS} {
    set crossing {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap x low high
      if {$x >= $x0 && $x <= $x1 && $y >= $low && $y <= $high} { lappend crossing $x }
    }
    if {![llength $crossing]} {
      puts "rail reach: row [$row getName] has no $net_name stack"
      continue
    }
    set crossing [lsort -integer $crossing]
    set start [expr {max($start, [lindex $crossing 0] - $reach)}]
    set end [expr {min($end, [lindex $crossing end] + $reach)}]
  }
  set cells [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
  foreach cell $cells {
    lassign $cell left right
    if {$left < $start} { set x0 [expr {max($x0, $right)}] }
    if {$right > $end} { set x1 [expr {min($x1, $left)}] }
  }
  if {$start > $x0} {
    odb::dbBlockage_create $block $x0 [$box yMin] $start [$box yMax]
    incr blocked [expr {$start - $x0}]
  }
  if {$end < $x1} {
    odb::dbBlockage_create $block $end [$box yMin] $x1 [$box yMax]
    incr blocked [expr {$x1 - $end}]
  }
}
puts [format "rail reach: %.1f um of row ends blocked" [expr {double($blocked) / $dbu}]]
