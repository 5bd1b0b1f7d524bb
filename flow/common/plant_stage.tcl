# Planted faults for the stage check's own test: a macro moved over another, an instance's supply pin cut, a
# flop's clock pin cut, and constraints with a name that matches nothing and an output left untimed
#   ODB (input), PLANT_ODB and PLANT_SDC (outputs) and SDC come from the environment

read_db $::env(ODB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation $x $y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cut 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      set cut 1
      break
    }
  }
  if {$cut} break
}

# A flop of the design, not a spare, without its clock: the only unclocked pins that may stand are spares'
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
write_db $::env(PLANT_ODB)

set output [lindex [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  $bterm getName
}]] 0]
set sdc [open $::env(PLANT_SDC) w]
puts $sdc "source $::env(SDC)"
puts $sdc "set_input_delay 0 -clock core_clk \[get_ports no_such_port\]"
puts $sdc "unset_output_delay -clock core_clk \[get_ports [list $output]\]"
close $sdc
