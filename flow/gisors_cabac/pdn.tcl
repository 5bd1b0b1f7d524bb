# Power grid of the top: VDD for the spine and the south row, VDD_SW for the north row, VSS everywhere

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_height [expr {[[[ord::get_db] findMaster cabac_tile] getHeight] / double($dbu)}]
set spine_top [expr {$::env(EDGE_CHANNEL) + $tile_height + $::env(SPINE_HEIGHT)}]

set south_tiles {}
set north_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cabac_tile"} { continue }
  if {[lindex [$inst getOrigin] 1] >= $spine_top * $dbu} {
    lappend north_tiles [$inst getName]
  } else {
    lappend south_tiles [$inst getName]
  }
}

# Supplies
# The north tiles' own VDD pin is the switched rail at the top. The patterns match the tile instances by
# their whole name, because repair buffers can take names that begin with a tile's (u_tile_n0_752).
add_global_connection -net VDD -inst_pattern {^(?!u_tile_n[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_tile_n[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Domains
# NORTH covers the band above the spine, edge to edge, so VDD_SW straps stay over the north row.
set north [odb::dbRegion_create $block NORTH]
odb::dbBox_create $north [$die xMin] [expr {round($spine_top * $dbu)}] [$die xMax] [$die yMax]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name NORTH -region NORTH -power VDD_SW -ground VSS

# Spine and south band
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_connect -grid core_grid -layers {M1 M2}
# Vias between M6 and M7 are spread to 78 nm, here and over the tiles, because the default arrays break
# the V6 spacing rule.
add_pdn_connect -grid core_grid -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# North band
define_pdn_grid -name north_grid -voltage_domains NORTH
add_pdn_stripe -grid north_grid -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid north_grid -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_connect -grid north_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# M7 straps cross the tiles every 5.4 um. At 10.8 um they held a third of the north row's drop.
define_pdn_grid -macro -name south_tiles -instances $south_tiles -voltage_domains CORE
add_pdn_stripe -grid south_tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid south_tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid south_tiles -layers {M7 M8}

define_pdn_grid -macro -name north_tiles -instances $north_tiles -voltage_domains NORTH
add_pdn_stripe -grid north_tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid north_tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid north_tiles -layers {M7 M8}
