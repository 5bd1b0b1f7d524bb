# Stage checks for CI: constraints that match nothing, unconstrained endpoints, macro placement, supply pins
#   ODB, SDC and PROPAGATED come from the environment. Every fault is printed as a line that starts with MISS;
#   check_stage.py reads the log, together with the timer's warnings about names that match nothing.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(EXTRA_LIBS_SLOW)]} {
  foreach lib $::env(EXTRA_LIBS_SLOW) { read_liberty $lib }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built $::env(PROPAGATED)
puts "check_stage: reading constraints"
read_sdc $::env(SDC)
puts "check_stage: constraints read"

# Timing gaps
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# Spare flops have their clock pin on a tie cell, so the timer lists them as unclocked
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      puts "check_stage: tied clock pin [$inst getName]/CLK"
    }
  }
}

# Macros inside the core, clear of each other, on the manufacturing grid and fixed
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MISS macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    puts "MISS macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "MISS macro $name is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "MISS macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins of every instance on a net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} { puts "MISS supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open > 10} { puts "MISS [expr {$open - 10}] more unconnected supply pins" }
puts "check_stage: [llength $macros] macros, $open unconnected supply pins"
