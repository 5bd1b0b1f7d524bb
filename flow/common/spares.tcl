# Spare cells, added after global placement
# Groups of spare gates and scan flops are spread on a grid over the placeable rows, so that a later metal-only
# change finds every kind near any point of the logic. Each group's inputs, the flops' clock pins among them,
# sit on one tie cell of its own, and the outputs are left open.
#   SPARE_PITCH (um), SPARE_REACH (um), SPARE_SHARE (of placed cells) and SPARE_AREA (core or spine) come
#   from the environment

# The flow sources this inside a procedure, so the lists that the procedures below read are global
global keepouts points rows centres

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Group contents: the scan flop of the chains, and the gates that a control or register change needs
set kinds {
  flop  SDFHx1_ASAP7_75t_L  4
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  3
  inv   INVx1_ASAP7_75t_R   4
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  xor2  XOR2x1_ASAP7_75t_R  2
  buf   BUFx2_ASAP7_75t_R   2
}
set tie_master TIELOx1_ASAP7_75t_R

# Area to cover: the whole core of a partition, or at the top the spine between the two rows of tiles
set core [$block getCoreArea]
set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$::env(SPARE_AREA) eq "spine"} {
  set below [$core yMin]
  set above [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set below [expr {max($below, [$box yMax])}]
    } else {
      set above [expr {min($above, [$box yMin])}]
    }
  }
  set area [list [$core xMin] $below [$core xMax] $above]
}
lassign $area area_x0 area_y0 area_x1 area_y1

# Placeable points: row sites inside the area, clear of macros and of the regions that other cells own
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Points every micron along each row, with the row's middle line as y
set step $dbu
set points {}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $area_y0 || $y > $area_y1} continue
  lappend rows $row
  for {set x [expr {max([$box xMin], $area_x0)}]} {$x <= min([$box xMax], $area_x1)} {incr x $step} {
    if {![kept_out $x $y]} { lappend points [list $x $y] }
  }
}
if {[llength $points] == 0} { error "spares: no placeable point in the area" }

proc nearest_point {x y} {
  set best ""
  set best_distance inf
  foreach point $::points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Group centres: a grid at the pitch, each moved to the nearest placeable point
set columns [expr {max(1, int(ceil(($area_x1 - $area_x0) / double($pitch))))}]
set lines [expr {max(1, int(ceil(($area_y1 - $area_y0) / double($pitch))))}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set x [expr {$area_x0 + ($i + 0.5) * ($area_x1 - $area_x0) / $columns}]
    set y [expr {$area_y0 + ($j + 0.5) * ($area_y1 - $area_y0) / $lines}]
    lappend centres [nearest_point $x $y]
  }
}
set centres [lsort -unique $centres]

# Where a macro pushed a centre away, a point can be left beyond reach: add a group at the farthest one
proc farthest {} {
  set worst ""
  set worst_distance -1
  foreach point $::points {
    lassign $point x y
    set distance inf
    foreach centre $::centres {
      set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$distance > $worst_distance} {
      set worst $point
      set worst_distance $distance
    }
  }
  return [list $worst $worst_distance]
}
lassign [farthest] worst worst_distance
while {$worst_distance > $reach} {
  lappend centres $worst
  lassign [farthest] worst worst_distance
}

# Cells of a group, side by side in three rows around its centre
proc row_at {y} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return "NULL"
}

set group_index 0
set spare_cells 0
set sorted_centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
foreach centre $sorted_centres {
  lassign $centre cx cy
  set prefix [format "spare_g%02d" $group_index]
  set masters {}
  foreach {kind master count} $kinds {
    for {set n 0} {$n < $count} {incr n} { lappend masters [list ${kind}_$n $master] }
  }
  lappend masters [list tie $tie_master]

  set width 0
  foreach entry $masters {
    incr width [[$db findMaster [lindex $entry 1]] getWidth]
  }
  set row_width [expr {$width / 3}]
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set x [expr {$cx - $row_width / 2}]
  set line -1
  set placed_width 0
  foreach entry $masters {
    lassign $entry kind name
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    if {$placed_width >= $row_width && $line < 1} {
      incr line
      set x [expr {$cx - $row_width / 2}]
      set placed_width 0
    }
    set y [expr {$cy + $line * $row_height}]
    set row [row_at $y]
    if {$row eq "NULL"} { set row [row_at $cy] }
    set origin_y [[$row getBBox] yMin]
    set origin_x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr placed_width [$master getWidth]
    incr spare_cells

    # Every input on the group's tie net, the output open
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      } elseif {$kind eq "tie"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }

    # Gates are kept from repair. A flop is left free, because a kept flop stops the tree builder.
    if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  incr group_index
}
global_connect

# Share of the placed cells, and the largest distance from a row point to a group
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr placed
}
set share [expr {double($spare_cells) / $placed}]
puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells, farthest row point %.1f um from a group" \
  $group_index $spare_cells [expr {100 * $share}] $placed [expr {$worst_distance / double($dbu)}]]
foreach centre $sorted_centres {
  puts [format "spares: group at %.2f %.2f um" [expr {[lindex $centre 0] / double($dbu)}] \
    [expr {[lindex $centre 1] / double($dbu)}]]
}
if {$share < $::env(SPARE_SHARE)} {
  error [format "spares: %.2f%% of the placed cells, below %.2f%%" [expr {100 * $share}] \
    [expr {100 * $::env(SPARE_SHARE)}]]
}
