# Metal-only ECO, second step: the touched nets routed with every other wire held
# A scratch session from the bound DEF. Every net that the ECO leaves alone becomes special, its wires turned
# into special wires, so the router takes them as fixed shapes and moves neither a neighbour nor a clock
# trunk. The touched nets alone are routed, and the DEF written here gives their wiring to the splice.
#   DEF, LEFS, TOUCHED, OUT_DEF, LAYERS (bottom-top) and THREADS come from the environment

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set touched {}
foreach name [split [string trim [read [open $::env(TOUCHED)]]] \n] {
  dict set touched $name 1
}

# Held nets: shapes of the routed wire copied as special wires
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring ($shapes shapes), [dict size $touched] to route"

lassign [split $::env(LAYERS) -] bottom top
set_routing_layers -signal $::env(LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# A call that leaves violations goes on from its wires in the next one
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
write_def $::env(OUT_DEF)
