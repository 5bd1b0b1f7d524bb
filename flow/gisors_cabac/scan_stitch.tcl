# Scan stitch of the top by location: each chain runs through the top's flops of one stripe of the spine,
# then through one chain of the south tile and one of the north tile in that stripe's column.

set block [ord::get_db_block]

# The north clamps' input wires have been kept from repair since the floorplan. The flag is lifted
# while the chains join them and set again at the end.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set columns 4
set per_column [expr {$chains / $columns}]

# The flop that feeds the tile's shift input must be neither a synchronizer's stage, or the crossing check
# fails, nor a register with a large fan-out, whose buffer tree would then carry the shift path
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

# Moves a pin from its tie net onto a chain net, and drops the tie once nothing else hangs on it
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set pins [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $pins] == 1} {
      set tie [[lindex $pins 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $iterm connect $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The north tiles' scan outputs need isolation like their other outputs. The RTL's clamps on them drive
# nothing until the chains are stitched, so placement removes them, and a clamp is built here on the same
# enable and in the same region.
proc north_clamp {tile chain net} {
  set block [ord::get_db_block]
  set enable NULL
  foreach pin [$tile getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || $enable ne "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {[string match AND2* [[$inst getMaster] getName]] && [string match *u_iso* [$inst getName]]} {
        set enable [[$inst findITerm B] getNet]
        break
      }
    }
  }
  if {$enable eq "NULL"} { error "scan stitch: no clamp enable found for [$tile getName]" }
  set name "scan_clamp_[$tile getName]_$chain"
  set clamp [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $name]
  [$clamp findITerm A] connect $net
  [$clamp findITerm B] connect $enable
  lassign [[$tile findITerm "scan_out\[$chain\]"] getAvgXY] found x y
  $clamp setLocation [expr {int($x)}] [expr {int($y)}]
  $clamp setPlacementStatus PLACED
  set group [$block findGroup "[$tile getName]_edge"]
  if {$group ne "NULL"} { $group addInst $clamp }
  set out [odb::dbNet_create $block ${name}_out]
  [$clamp findITerm Y] connect $out
  lappend ::kept_nets $net
  return $out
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
  set column [expr {$chain / $per_column}]
  set tile_chain [expr {$chain % $per_column}]

  # Top flops of the stripe, up one half and down the other
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
  set last [expr {[llength $order] - 1}]
  for {set tries 0} {$tries < $last && [unfit_end [lindex $order $last 0]]} {incr tries} {
    set order [linsert [lreplace $order $last $last] 0 [lindex $order $last]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    move_pin [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN] "scan_chain${chain}_[llength [$block getNets]]"]
  }

  # South tile, then north tile
  set south [$block findInst u_tile_s$column]
  move_pin [$south findITerm "scan_in\[$tile_chain\]"] $net
  set net [output_net [$south findITerm "scan_out\[$tile_chain\]"] "scan_chain${chain}_south"]
  set north [$block findInst u_tile_n$column]
  move_pin [$north findITerm "scan_in\[$tile_chain\]"] $net
  set net [north_clamp $north $tile_chain [output_net [$north findITerm "scan_out\[$tile_chain\]"] "scan_chain${chain}_north"]]

  # The chain drives scan_out, which the RTL ties low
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
  puts "scan stitch: chain $chain has [llength $order] top flops and chain $tile_chain of u_tile_s$column and u_tile_n$column"
}
global_connect

foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}
