# Static drop on one rail of the routed top, with the north row off or on
#   ODB, SPEF, SDC, TILE_LIB, BUMPS, RAIL, NORTH (off or on), TILE_POWER_MW, TOP_POWER_MW (optional) and OUT
#   come from the environment

set rail $::env(RAIL)
set north $::env(NORTH)
if {$north ni {off on}} { error "NORTH is off or on, not $north" }
set supply 0.7
set tile_power [expr {$::env(TILE_POWER_MW) * 1e-3}]

# Cell power at TT, as sign-off takes it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $view_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date
  }
}
read_liberty $::env(TILE_LIB)

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join [file dirname [info script]] .. common final_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles at their own sign-off power, the north row at none while it is off
set tiles_on 0
set tiles_off 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cabac_tile"} { continue }
  set tile_rail [[[$inst findITerm VDD] getNet] getName]
  set power $tile_power
  if {$tile_rail eq "VDD_SW" && $north eq "off"} { set power 0.0 }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  if {$tile_rail ne $rail} { continue }
  if {$power > 0} { incr tiles_on } else { incr tiles_off }
}

# The top's own cells at the router's power analysis (default activity), or scaled to a given total
set corner [sta::cmd_corner]
set analysed 0.0
set cell_powers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set power [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 3]
  if {$power <= 0} { continue }
  lappend cell_powers [$inst getName] $power
  set analysed [expr {$analysed + $power}]
}
set scale 1.0
set top_source "default activity"
if {[info exists ::env(TOP_POWER_MW)] && $::env(TOP_POWER_MW) ne ""} {
  set scale [expr {$::env(TOP_POWER_MW) * 1e-3 / $analysed}]
  foreach {name power} $cell_powers {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  }
  set top_source [format "default activity gave %.2f mW in all, scaled to %.2f mW" [expr {$analysed * 1e3}] \
    $::env(TOP_POWER_MW)]
}

# Power drawn from this rail
set on_rail {}
foreach iterm [[$block findNet $rail] getITerms] {
  dict set on_rail [[$iterm getInst] getName] 1
}
set rail_cells 0.0
foreach {name power} $cell_powers {
  if {[dict exists $on_rail $name]} { set rail_cells [expr {$rail_cells + $power * $scale}] }
}
set rail_tiles [expr {$tiles_on * $tile_power}]
if {$rail_cells + $rail_tiles <= 0} { error "nothing draws power from $rail with the north row $north" }

# M9 straps of the rail
set m9 [[[ord::get_db] getTech] findLayer M9]
set straps {}
foreach special [[$block findNet $rail] getSWires] {
  foreach box [$special getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Feed points of the rail from the bump map, each a square the width of the strap under it
set handle [open $::env(BUMPS)]
set text [read $handle]
close $handle
set start [string first {[power.sources]} $text]
set head [string first "\n$rail = \[" $text $start]
set tail [string first "\n\]" $text $head]
if {$start < 0 || $head < 0 || $tail < 0} { error "no $rail list under \[power.sources\] in $::env(BUMPS)" }
set points [string range $text $head $tail]
set outdir $::env(OUT)
file mkdir $outdir
set tag ${rail}_north_$north
set sources [open $outdir/$tag.vsrc w]
set count 0
foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
  if {$layer ne "M9"} { error "feed point $x $y of $rail is on $layer, not M9" }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set width 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      break
    }
  }
  if {!$width} { error "feed point $x $y of $rail lies on no M9 strap of $rail" }
  puts $sources [format "%s, %s, %.3f, %s" $x $y [expr {$width / double($dbu)}] $supply]
  incr count
}
close $sources
if {!$count} { error "no feed points of $rail in $::env(BUMPS)" }

set_pdnsim_net_voltage -net $rail -voltage $supply
analyze_power_grid -net $rail -vsrc $outdir/$tag.vsrc -voltage_file $outdir/$tag.voltage.csv -enable_em

# Worst and average drop over the rail's instance pins
set handle [open $outdir/$tag.voltage.csv]
gets $handle
set lowest $supply
set worst_inst ""
set sum 0.0
set pins 0
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  set sum [expr {$sum + $volts}]
  incr pins
  if {$volts < $lowest} {
    set lowest $volts
    set worst_inst [lindex $fields 0]
  }
}
close $handle
if {!$pins} { error "no instance pins on $rail" }

set worst_mv [expr {($supply - $lowest) * 1e3}]
puts "layout $::env(ODB)"
puts [format "sources %s: %d feed points on M9 from %s" $rail $count [file tail $::env(BUMPS)]]
puts [format "power %s north %s: tiles %.2f mW (%d on, %d off), top cells %.2f mW (%s)" $rail $north \
  [expr {$rail_tiles * 1e3}] $tiles_on $tiles_off [expr {$rail_cells * 1e3}] $top_source]
puts [format "drop %s north %s: worst %.2f mV at %s, %.2f %% of %.0f mV; average %.2f mV over %d pins" \
  $rail $north $worst_mv $worst_inst [expr {100 * $worst_mv / ($supply * 1e3)}] [expr {$supply * 1e3}] \
  [expr {($supply - $sum / $pins) * 1e3}] $pins]
