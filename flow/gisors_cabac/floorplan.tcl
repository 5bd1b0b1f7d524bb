# Tiles, spine rows and the tiles' edge bands of the top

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

# Tile edge bands
# Each tile faces the spine with a band of rows right beside its pins, as wide as the tile. The band holds the
# top's registers at the tile's control and syntax ports, so that the top's side of each of those ports stays a
# short wire and the distance along the spine falls on the top's own full-cycle paths:
#   - the registers that drive the tile's inputs: its start and context-word registers (one set by each tile)
#     and the last slice of its syntax stream, which also takes syn_ready;
#   - the registers that capture its control outputs;
#   - a driver of its own for the tile's reset pin (below);
#   - for a north tile, its clamps and the capture registers right behind them, which include its substream
#     capture.
# The south tiles' substream captures stay free, near the merger that reads them. Members are found by the RTL's
# register names, each vector split evenly over the tiles. The band is sized for its members' area at
# BAND_DENSITY, in whole rows, and at least band_min high. The logic in front of the registers is left to the
# placer: taking it into the bands made the top's wires longer, not shorter.
set band_min 4.32
set band_density $::env(BAND_DENSITY)
set row_height 0.27
set tiles_total 8

# Tile index k of every top port vector: the south row is 0 to 3 and the north row 4 to 7, west to east
proc tile_index {name} {
  if {![regexp {^u_tile_([sn])([0-3])$} $name -> row column]} { error "band: $name is no tile of the plan" }
  return [expr {($row eq "n" ? 4 : 0) + $column}]
}

# Registers of a vector: name pattern with the index as its one group, split evenly over the tiles
set vectors {
  {^tile_ctl_start\[(\d+)\]\$}
  {^tile_init_valid\[(\d+)\]\$}
  {^tile_init_addr\[(\d+)\]\$}
  {^tile_init_data\[(\d+)\]\$}
  {^u_clamp\.ctl_busy\[(\d+)\]\$}
  {^u_clamp\.ctl_done\[(\d+)\]\$}
  {^u_clamp\.ctl_error\[(\d+)\]\$}
  {^u_clamp\.ctl_length\[(\d+)\]\$}
}
# The last slice of each stream, found below
set slice_pattern {^u_spine\.g_stream\[(\d+)\]\.g_slice\[(\d+)\]\.u_slice\.}

array set members {}
set last_slice -1
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $slice_pattern $name -> k s] && $s > $last_slice} { set last_slice $s }
}
foreach pattern $vectors {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} { lappend found [list $inst $index] }
  }
  if {[llength $found] == 0 || [llength $found] % $tiles_total != 0} {
    error "band: $pattern matches [llength $found] registers, not a multiple of $tiles_total"
  }
  set width [expr {[llength $found] / $tiles_total}]
  foreach item $found {
    lassign $item inst index
    lappend members([expr {$index / $width}]) $inst
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $slice_pattern $name -> k s] && $s == $last_slice} { lappend members($k) $inst }
}

# A north tile's clamps and the capture registers right behind them. The clamps and the wires into them are
# kept from repair. A buffer there would sit on the always-on rail with a floating input while the row is
# off, and repair once merged clamps into AND3 and AO21 cells.
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cabac_tile"} { continue }
  if {[lindex [$tile getOrigin] 1] < $spine_top * $dbu} { continue }
  set k [tile_index [$tile getName]]
  foreach pin [$tile getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
    set net [$pin getNet]
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $tile || ![$load isInputSignal]} { continue }
      if {![string match AND2* [[$clamp getMaster] getName]] || ![string match *u_iso* [$clamp getName]]} {
        error "[$tile getName]/[[$pin getMTerm] getName] drives [$clamp getName], which is no clamp"
      }
      $clamp setDoNotTouch 1
      lappend members($k) $clamp
      foreach clamp_out [$clamp getITerms] {
        if {![$clamp_out isOutputSignal] || [$clamp_out getNet] eq "NULL"} { continue }
        foreach capture [[$clamp_out getNet] getITerms] {
          if {[$capture isInputSignal] && [[$capture getInst] getMaster] ne $tile_master} {
            lappend members($k) [$capture getInst]
          }
        }
      }
    }
    $net setDoNotTouch 1
  }
}

# A tile's reset pin gets a driver of its own. Synthesis hangs the pin on the buffer tree that also resets the
# top's registers of that tile, and repair left it at the end of a chain of a dozen buffers, since the top's own
# timing gives the pin slack to spare. The new cell takes the reset register's output with the tree's
# polarity, and stands in the band by the pin; the register stays with the tree's other loads.
proc own_driver {tile port} {
  set block [ord::get_db_block]
  set pin [$tile findITerm $port]
  set net [$pin getNet]
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "band: no driver on the path to [$tile getName]/$port" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      if {[string match INV* $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      error "band: [$tile getName]/$port is reached from [$inst getName] ($master), not from a register"
    }
    break
  }
  set master [[ord::get_db] findMaster [expr {$inversions % 2 ? "INVx3_ASAP7_75t_R" : "BUFx3_ASAP7_75t_R"}]]
  set name "[$tile getName]_${port}_driver"
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $net
  set old [$pin getNet]
  $pin disconnect
  set out [odb::dbNet_create $block "[$tile getName]_$port"]
  [$cell findITerm Y] connect $out
  $pin connect $out
  # Buffers and inverters that fed the pin alone go with it
  while {[llength [$old getBTerms]] == 0} {
    set loads 0
    set source ""
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$loads > 0 || $source eq ""} { break }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { break }
    set next [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $old
    set old $next
  }
  return $cell
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cabac_tile"} { continue }
  set k [tile_index [$tile getName]]
  lappend members($k) [own_driver $tile rst_n]
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cabac_tile"} { continue }
  set k [tile_index [$tile getName]]
  if {![info exists members($k)]} { error "band: no registers found for [$tile getName]" }
  set cells [lsort -unique $members($k)]
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set box [$tile getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set rows [expr {max(int(ceil($area / $band_density / $width / $row_height)), int(round($band_min / $row_height)))}]
  set height [expr {$rows * $row_height}]
  if {[lindex [$tile getOrigin] 1] >= $spine_top * $dbu} {
    set y0 [expr {$spine_top - $height}]
    set y1 $spine_top
  } else {
    set y0 $spine_bottom
    set y1 [expr {$spine_bottom + $height}]
  }
  set name [$tile getName]_edge
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] [expr {round($y0 * $dbu)}] [$box xMax] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "Band %s: %d cells, %.1f um2, %.2f um high (%.0f%%)" $name [llength $cells] $area $height \
    [expr {100.0 * $area / ($width * $height)}]]
}
