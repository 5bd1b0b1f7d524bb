# Scan chain order by clock arrival, once the tree is built
# The chains were stitched by location before the tree existed. A shift path from one flop's QN to the next
# flop's SI has about 25 ps of hold slack at FF with both on one leaf, and a capture clock later than the
# launch takes that away, so release 1.0 needed a hold buffer on most shift paths. Here each chain's run of
# flops is cut into windows of consecutive flops, which lie close together, and the leaf nets of a window
# are taken from the latest clock to the earliest, each leaf's flops in their old order. Only the joints
# between windows can still need a buffer. The first and last flop of a run, and every other cell on a
# chain (tiles, clamps, buffers), stay where they are.
#   SCAN_ORDER_CLOCKS and SCAN_ORDER_WINDOW come from the environment

set block [ord::get_db_block]
set window $::env(SCAN_ORDER_WINDOW)

# Clock arrival of each flop at the fast corner, where hold binds. In shift every flop takes the same clock,
# and a clock divided from it counts from the same edge.
set arrival {}
foreach clock $::env(SCAN_ORDER_CLOCKS) {
  set found [::clock_arrival::sinks $clock]
  set corner [lindex [dict keys $found] end]
  foreach corner_name [dict keys $found] {
    if {[string match -nocase *fast* $corner_name] || [string match -nocase ff* $corner_name]} { set corner $corner_name }
  }
  dict for {pin time} [dict get $found $corner] {
    dict set arrival [[sta::sta_to_db_inst [get_property $pin instance]] getName] $time
  }
}

proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"}]
}

# The load that carries a chain on: a flop's SI, else a block's scan input, else a clamp of the chain. Repair
# may have put the load behind buffers or inverter pairs of a wide QN net, so those are followed too. Functional loads of a
# QN net are passed over.
proc chain_load {net {depth 0}} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return $iterm }
  }
  foreach iterm $loads {
    if {[string match scan_clamp* [[$iterm getInst] getName]]} { return $iterm }
  }
  if {$depth < 6} {
    foreach iterm $loads {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set found [chain_load [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

proc chain_output {iterm} {
  set inst [$iterm getInst]
  if {[is_scan_flop $inst]} { return [[$inst findITerm QN] getNet] }
  if {[[$inst getMaster] isBlock]} {
    set name [regsub {scan_in} [[$iterm getMTerm] getName] scan_out]
    return [[$inst findITerm $name] getNet]
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { return [$output getNet] }
  }
  return "NULL"
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set moved 0
set joints 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # Walk the chain from its input port, collecting runs of consecutive scan flops
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set runs {}
  set run {}
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    set load [chain_load $net]
    if {$load eq ""} break
    set inst [$load getInst]
    if {[is_scan_flop $inst]} {
      lappend run $inst
    } else {
      if {[llength $run]} { lappend runs $run }
      set run {}
    }
    set net [chain_output $load]
  }
  if {[llength $run]} { lappend runs $run }

  foreach run $runs {
    if {[llength $run] < 4} continue
    # A flop that no clock reaches in this mode keeps the place of the flop before it
    set time 0.0
    foreach inst $run {
      if {[dict exists $arrival [$inst getName]]} {
        set time [dict get $arrival [$inst getName]]
      } else {
        dict set arrival [$inst getName] $time
      }
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set inner [lrange $run 1 end-1]
    set order [list $first]
    for {set start 0} {$start < [llength $inner]} {incr start $window} {
      set part [lrange $inner $start [expr {$start + $window - 1}]]
      # Flops of one leaf net lie close together and keep their order. The leaves go from late to early.
      set leaves {}
      foreach inst $part {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [dict get $arrival [$inst getName]]
      }
      set keyed [lmap inst $part {
        set times [dict get $leaves [[[$inst findITerm CLK] getNet] getName]]
        list $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }]
      lappend order {*}[lmap entry [lsort -real -decreasing -index 1 $keyed] { lindex $entry 0 }]
      incr joints
    }
    lappend order $last

    # Each flop's SI moves to the QN net of the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [lindex $order [expr {$index - 1}]]
      set inst [lindex $order $index]
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_order_${chain}_[$previous getName]"]
        $output connect $net
      }
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne $net} {
        $shift_in disconnect
        $shift_in connect $net
        incr moved
      }
    }
  }
  puts "scan order: chain $chain, [llength $runs] runs of flops"
}
puts "scan order: $moved shift inputs moved, $joints windows of $window flops at the $corner corner"
