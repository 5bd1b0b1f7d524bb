# Top ports on the west and east edges, within the spine band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_height [expr {[[[ord::get_db] findMaster cabac_tile] getHeight] / double($dbu)}]
set spine_bottom [expr {$::env(EDGE_CHANNEL) + $tile_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]
set band "[expr {$spine_bottom + 1.0}]-[expr {$spine_top - 1.0}]"

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The block keeps release 1.2's pins: with PIN_TABLE set, every signal pin is placed where that table puts it
# (the table of scripts/pin_table.py, made from release 1.2's hand-off LEF), which fixes it for the placer.
# Without it, the pins go by the placer into the spine band of their edge.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set handle [open $::env(PIN_TABLE)]
  set placed 0
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line ,] kind name direction use layer x1 y1 x2 y2
    if {$kind ne "pin" || $use ne "SIGNAL"} continue
    # the shape is written as the table gives it, in database units, and held FIRM so the pin placer keeps it
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "io: the design has no port $name of [file tail $::env(PIN_TABLE)]" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $handle
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} { error "io: $::env(PIN_TABLE) places $placed signal pins, the design has $ports" }
  puts "io: $placed signal pins placed as in [file tail $::env(PIN_TABLE)]"
} else {
  set west [port_names {core_clk core_rst_n cfg_rst_n axi_rst_n syn_* scan_*}]
  set east [port_names {m_axi_* s_axil_* cfg_irq cfg_phase pmu_*}]
  set_io_pin_constraint -pin_names $west -region left:$band
  set_io_pin_constraint -pin_names $east -region right:$band
}
