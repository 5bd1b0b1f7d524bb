# Tiles, spine rows and clamp regions of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster cabac_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set channel $::env(TILE_CHANNEL)
set edge $::env(EDGE_CHANNEL)
set spine_bottom [expr {$edge + $tile_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

# Tiles
# The south row is mirrored (MX), so both rows have their pins on the spine side.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge + $column * ($tile_width + $channel)}]
  place_macro -macro_name u_tile_s$column -location [list $x $edge] -orientation MX
  place_macro -macro_name u_tile_n$column -location [list $x $spine_top] -orientation R0
}

# Rows only in the spine
# Standard cells belong to the spine; the channels beside the tiles carry only wires and straps.
# Two rows next to each tile edge stay empty, so the outer rails clear the tiles' obstructions.
set row_gap 0.54
foreach row [$block getRows] {
  set bottom [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$bottom < $spine_bottom + $row_gap - 0.001 || $bottom > $spine_top - $row_gap - 0.270 + 0.001} {
    odb::dbRow_destroy $row
  }
}

# Clamp regions
# Each north tile's clamps and the capture registers behind them go into a band
# of the spine right under the tile's pins, so the clamp-to-register wires stay short.
set band 4.32
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cabac_tile"} { continue }
  if {[lindex [$tile getOrigin] 1] < $spine_top * $dbu} { continue }

  set members {}
  foreach pin [$tile getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
    foreach load [[$pin getNet] getITerms] {
      set clamp [$load getInst]
      if {[$clamp getName] eq [$tile getName] || ![$load isInputSignal]} { continue }
      lappend members $clamp
      foreach clamp_out [$clamp getITerms] {
        if {![$clamp_out isOutputSignal] || [$clamp_out getNet] eq "NULL"} { continue }
        foreach capture [[$clamp_out getNet] getITerms] {
          if {[$capture isInputSignal] && [[$capture getInst] getMaster] ne $tile_master} {
            lappend members [$capture getInst]
          }
        }
      }
    }
  }

  # The clamps and the wires into them are kept from repair. A buffer there would sit on the always-on
  # rail with a floating input while the row is off, and repair once merged clamps into AND3 and AO21 cells.
  foreach pin [$tile getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
    set net [$pin getNet]
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $tile} { continue }
      if {![string match AND2* [[$clamp getMaster] getName]] || ![string match *u_iso* [$clamp getName]]} {
        error "[$tile getName]/[[$pin getMTerm] getName] drives [$clamp getName], which is no clamp"
      }
      $clamp setDoNotTouch 1
    }
    $net setDoNotTouch 1
  }

  set box [$tile getBBox]
  set name [$tile getName]_clamps
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] [expr {round(($spine_top - $band) * $dbu)}] \
    [$box xMax] [expr {round($spine_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach member [lsort -unique $members] {
    $group addInst $member
  }
  puts "Region $name: [llength [lsort -unique $members]] clamp and capture cells"
}
