# Layout facts for scripts/check_targets.py, read from the database in ODB and written as JSON to REPORT

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc box {shape} { list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set die [$block getDieArea]
set core [$block getCoreArea]

# Macros and their pins
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set shape [$iterm getBBox]
    lappend pins "\[[join [box $shape] ,]\]"
  }
  lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [[$inst getMaster] getName]],\
 \"orient\": [quote [$inst getOrient]], \"box\": \[[join [box [$inst getBBox]] ,]\], \"pins\": \[[join $pins ,]\]}"
}

# Top ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend ports "{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$shape getTechLayer] getName]],\
 \"box\": \[[join [box $shape] ,]\]}"
    }
  }
}

# Standard cells: area, and the smallest gap to a macro
set cell_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  lappend cells [$inst getBBox]
}
set gap 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set macro [$inst getBBox]
  foreach cell $cells {
    set dx [expr {max([$macro xMin] - [$cell xMax], [$cell xMin] - [$macro xMax], 0)}]
    set dy [expr {max([$macro yMin] - [$cell yMax], [$cell yMin] - [$macro yMax], 0)}]
    set gap [expr {min($gap, hypot($dx, $dy))}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set shape [$row getBBox]
  set row_area [expr {$row_area + [$shape dx] * double([$shape dy])}]
}

# Stitched chains: scan outputs driven by anything but a tie cell
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr stitched
    }
  }
}

# Standard cells by threshold voltage
# Instances are counted by their master's suffix. Fill and decap cells (CORE_SPACER) and taps (CORE_WELLTAP)
# hold no logic and are counted apart, so that a layout's share does not fall as its rows are filled.
set left_out [dict create fill 0 tap 0 decap 0]
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out tap
  } elseif {[string match DECAP* $name]} {
    dict incr left_out decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILL* $name]} {
    dict incr left_out fill
  } else {
    set vt other
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    dict incr by_vt $vt
  }
}

# Layers of every net's wires and vias, signal and supply apart
proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set signal_layers {}
set supply_layers {}
set routed_signals 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [via_layers $via] { dict incr lengths $layer 0 }
      } else {
        set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        dict incr lengths [[$shape getTechLayer] getName] $long
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach layer [via_layers $via] { dict incr lengths $layer 0 }
      } else {
        dict incr lengths [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  if {![dict size $lengths]} { continue }
  if {$supply} {
    foreach layer [dict keys $lengths] { dict lappend supply_layers $layer [$net getName] }
    continue
  }
  incr routed_signals
  dict for {layer long} $lengths {
    if {![dict exists $signal_layers $layer]} { dict set signal_layers $layer {nets 0 length 0 first {}} }
    dict with signal_layers $layer {
      incr nets
      incr length $long
      if {[llength $first] < 3} { lappend first [$net getName] }
    }
  }
}

set vt_json [join [lmap {vt count} $by_vt { format {"%s": %d} $vt $count }] ", "]
set left_json [join [lmap {kind count} $left_out { format {"%s": %d} $kind $count }] ", "]
set layer_json {}
foreach layer [lsort -dictionary [dict keys $signal_layers]] {
  dict with signal_layers $layer {
    lappend layer_json "[quote $layer]: {\"nets\": $nets, \"wire_um\": [um $length],\
 \"first\": \[[join [lmap name $first { quote $name }] ,]\]}"
  }
}
set supply_json {}
foreach layer [lsort -dictionary [dict keys $supply_layers]] {
  set names [lsort -unique [dict get $supply_layers $layer]]
  lappend supply_json "[quote $layer]: \[[join [lmap name $names { quote $name }] ,]\]"
}

set out [open $::env(REPORT) w]
puts $out "{"
puts $out "  \"generated_by\": \"flow/gisors_cabac/targets_report.tcl\","
puts $out "  \"design\": [quote [$block getName]],"
puts $out "  \"source\": [quote $::env(ODB)],"
puts $out "  \"die\": \[[join [box $die] ,]\],"
puts $out "  \"core\": \[[join [box $core] ,]\],"
puts $out "  \"cell_area_um2\": [format %.3f [expr {$cell_area / $dbu / $dbu}]],"
puts $out "  \"row_area_um2\": [format %.3f [expr {$row_area / $dbu / $dbu}]],"
puts $out "  \"cell_to_macro_um\": [expr {$gap == 1e9 ? "null" : [format %.3f [expr {$gap / $dbu}]]}],"
puts $out "  \"scan_chains_stitched\": $stitched,"
puts $out "  \"cells\": {\"by_vt\": {$vt_json}, \"left_out\": {$left_json}},"
puts $out "  \"routing\": {\"routed_signal_nets\": $routed_signals,"
puts $out "    \"signal_layers\": {\n      [join $layer_json ",\n      "]\n    },"
puts $out "    \"supply_layers\": {\n      [join $supply_json ",\n      "]\n    }"
puts $out "  },"
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "}"
close $out
puts "Report written to $::env(REPORT)"
