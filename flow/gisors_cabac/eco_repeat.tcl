# Metal-only ECO: spare buffers as repeaters on the nets that the change lengthens
# The spare gates are of the weakest drive, and the change's nets run between groups 30 um apart, from ports at
# the east edge, and off base nets that gained loads far away. Each such net whose loads see a slew over the
# limit at SS, on placement parasitics, gets a spare BUFx2: on a base net or a port net next to its driver,
# so the old loads keep their wire, otherwise halfway to the loads that see the slew. The new loads go behind
# it. This repeats until no net of the change is over, or no spare buffer is left within reach.
# Sourced by eco_bind.tcl, which has the libraries, the bound spares and the lists used here.

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)

# Placement parasitics read the slew of these nets up to 15% below sign-off's extraction (7 pins of 0.254 to
# 0.265 ns over the limit of 0.25 ns passed here at the limit), so the repeaters aim at 0.225 ns
set_max_transition 225 [current_design]

# Pins over the limit, from the timer's report of the violators
proc slew_violators {} {
  estimate_parasitics -placement
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set repeaters 0
for {set round 0} {$round < 12} {incr round} {
  # Violating load pins of the change's nets, by net
  set over {}
  foreach pin [slew_violators] {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if {$iterm eq "NULL"} {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set inst [find_inst $inst_name]
      set iterm [$inst findITerm $pin_name]
    }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} continue
    dict lappend over [$net getName] $iterm
  }
  if {![dict size $over]} break

  dict for {net_name loads} $over {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign $driver dx dy

    # The loads that move: the change's own loads on a base or port net, every violating load otherwise
    set moving {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # A shift input stays: it is the next flop of the chain, which stands by the driver
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      set spare [string match spare_g* [[$iterm getInst] getName]]
      if {$spare || [lsearch -exact $loads $iterm] >= 0} { lappend moving $iterm }
    }
    if {![llength $moving]} continue
    set base_driven [expr {![string match eco_* $net_name]}]
    set lx [expr {[tcl::mathop::+ {*}[lmap iterm $moving { lindex [centre [$iterm getInst]] 0 }]] / [llength $moving]}]
    set ly [expr {[tcl::mathop::+ {*}[lmap iterm $moving { lindex [centre [$iterm getInst]] 1 }]] / [llength $moving]}]
    if {$base_driven} {
      set tx $dx
      set ty $dy
    } else {
      set tx [expr {($dx + $lx) / 2}]
      set ty [expr {($dy + $ly) / 2}]
    }
    # Where the driver stands among its loads, the buffer serves as a stronger driver beside it
    set reach [expr {hypot($dx - $lx, $dy - $ly)}]
    set toward [expr {$reach > 10 * $dbu ? [list $lx $ly $reach] : {}}]
    if {![llength $toward]} {
      set tx $dx
      set ty $dy
    }
    # A spare buffer, or else two spare inverters of one group
    set stages {}
    if {![catch {take_spare BUFx2_ASAP7_75t_R $tx $ty $toward} buffer]} {
      set stages [list $buffer]
    } elseif {![catch {take_spare INVx1_ASAP7_75t_R $tx $ty $toward} first]} {
      lassign [centre $first] ix iy
      if {![catch {take_spare INVx1_ASAP7_75t_R $ix $iy} second]} {
        set stages [list $first $second]
      }
    }
    if {![llength $stages]} {
      puts "eco repeat: round $round, $net_name: no spare buffer or inverter pair left within reach"
      continue
    }
    set output [odb::dbNet_create $block "eco_repeat_[incr repeaters]"]
    dict set touched [$output getName] 1
    foreach iterm $moving { attach $iterm $output }
    set input $net
    foreach stage $stages {
      untie $stage
      set stage_output [expr {$stage eq [lindex $stages end] ? $output : [odb::dbNet_create $block "eco_repeat_[incr repeaters]"]}]
      dict set touched [$stage_output getName] 1
      attach [$stage findITerm A] $input
      attach [$stage findITerm Y] $stage_output
      $stage setDoNotTouch 1
      lassign [centre $stage] bx by
      puts $::report "gate,repeater on $net_name,[$stage getName],[[$stage getMaster] getName],[um $bx],[um $by],[um [expr {hypot($bx - $tx, $by - $ty)}]],,"
      set input $stage_output
    }
    puts "eco repeat: round $round, $net_name: [llength $moving] loads behind [join [lmap stage $stages { $stage getName }] { and }]"
  }
}
set left [llength [slew_violators]]
puts "eco repeat: $repeaters spare buffers as repeaters, $left pins over the slew limit left"
