# Metal-only ECO, first step: the change's gates and flops bound to spares of the routed top
# The delta netlist (synthesis of the change's delta logic onto the spare kinds) is bound gate by gate to the
# nearest free spare of its kind, and its ports to the nets of the base layout. No instance is added, removed,
# moved or resized: only connections change. Each new flop takes the clock leaf and scan enable of the
# nearest chain flop on a leaf that no clock gate feeds, and joins the chain right after it.
#   ODB, DELTA, OUT_DEF, TOUCHED, REPORT, SDC, SRAM_VIEWS and EXTRA_LIBS (the tile's SS view) come from the
#   environment

set ::env(CORNER) ss
source [file join [file dirname [info script]] .. common read_corner.tcl]
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Instances by their name without escapes
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} { error "eco: no instance $name" }
  return [dict get $by_name $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net whose pins change is rerouted
set touched {}
proc attach {iterm net} {
  global touched
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  if {$old ne $net} {
    dict set touched [$net getName] 1
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# Delta netlist: instances with their pins
set text [read [open $::env(DELTA)]]
set gates {}
foreach {all master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*?)\);} $text] {
  set pins {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  lappend gates [list $name $master $pins]
}
puts "eco: [llength $gates] gates in the delta netlist"
proc is_internal {net_name} { return [regexp {^_[0-9]+_$} $net_name] }

# Base nets of the delta's inputs
set regs u_regs
set events4 [find_inst "$regs.events\[4\]\$_DFF_P_"]
set ports {}
dict set ports events4_next [pin_net $events4 D]
dict set ports events4_qn [pin_net $events4 QN]
dict set ports cmd_valid_qn [pin_net [find_inst "$regs.cmd_valid\$_DFFE_PP_"] QN]
dict set ports cmd_write_qn [pin_net [find_inst "$regs.cmd_write\$_DFFE_PP_"] QN]
dict set ports rsp_valid_qn [pin_net [find_inst "$regs.rsp_valid\$_DFF_P_"] QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports "cmd_addr_qn\[$bit\]" [pin_net [find_inst "$regs.cmd_addr\[$bit\]\$_DFFE_PP_"] QN]
}

# The cfg domain's reset, high in reset: the gate that reads the reset synchronizer's last stage and the
# second cfg_clk edge flag, both as QN (cabac_cfg_clock)
set sync_qn [pin_net [find_inst "u_cfg_rst_sync.stages\[1\]\$_DFF_P_"] QN]
set edge_qn [pin_net [find_inst "u_cfg_clock.cfg_edges\[1\]\$_DFFE_PP_"] QN]
set reset_gate ""
foreach iterm [$sync_qn getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match SDF* [[$inst getMaster] getName]]} continue
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $edge_qn} { set reset_gate $inst }
  }
}
if {$reset_gate eq ""} { error "eco: no gate joins the cfg reset synchronizer and the edge flag" }
dict set ports cfg_reset [pin_net $reset_gate Y]
puts "eco: cfg reset from [$reset_gate getName] ([[$reset_gate getMaster] getName])"

# Read data bits of the cfg side that change, in the order of rdata_next
set rdata_bits {0 1 4 5 6 7}
set rdata_flops {}
foreach bit $rdata_bits {
  set flop [find_inst "$regs.s_axil_rdata\[$bit\]\$_DFFE_PP_"]
  dict set ports "rdata_next_old\[[llength $rdata_flops]\]" [pin_net $flop D]
  lappend rdata_flops $flop
}

# Spares: free cells by kind, nearest first. A spare whose pins the router could not reach in an earlier
# attempt is left out (AVOID, a file of names, may be empty).
set avoid {}
if {[info exists ::env(AVOID)] && [file exists $::env(AVOID)]} {
  foreach name [split [string trim [read [open $::env(AVOID)]]] \n] { dict set avoid $name 1 }
}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name] && ![string match *_tie $name] && ![dict exists $avoid $name]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
if {[dict size $avoid]} { puts "eco: [dict size $avoid] spares left out: [lsort [dict keys $avoid]]" }
set used {}
proc take_spare {master x y {toward {}}} {
  global spares used
  set best ""
  set best_distance inf
  foreach inst [dict get $spares $master] {
    if {[dict exists $used [$inst getName]]} continue
    lassign [centre $inst] sx sy
    # A repeater must stand nearer the loads than the driver does, or the wire only doubles back
    if {[llength $toward]} {
      lassign $toward lx ly limit
      if {hypot($sx - $lx, $sy - $ly) >= $limit} continue
    }
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $master" }
  dict set used [$best getName] 1
  return $best
}

# Tie net of a spare, left by its pins as they are rebound. Spares and their tie nets are kept from repair,
# which also bars new connections, so the flags are lifted here and a bound gate gets its own back.
proc untie {inst} {
  global touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_low [$net getName]]} {
      dict set touched [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
}

# A clock leaf is free of clock gates if the way back to the clock port passes buffers and inverters only
proc leaf_gate {net} {
  for {set steps 0} {$steps < 40} {incr steps} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    set net $input
  }
  return "too deep"
}

# Chain flops on ungated leaves whose QN feeds exactly one shift input directly
proc chain_successor {flop} {
  set found {}
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
  }
  return $found
}
set ungated {}
set hosts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_g* $name]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  if {![dict exists $ungated [$clock getName]]} {
    dict set ungated [$clock getName] [expr {[leaf_gate $clock] eq ""}]
  }
  if {[dict get $ungated [$clock getName]] && [llength [chain_successor $inst]] == 1} {
    lappend hosts $inst
  }
}
puts "eco: [llength $hosts] chain flops on ungated leaves can take a new flop after them"

proc nearest_host {x y} {
  global hosts
  set best ""
  set best_distance inf
  foreach inst $hosts {
    lassign [centre $inst] hx hy
    set distance [expr {hypot($hx - $x, $hy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set report [open $::env(REPORT) w]
puts $report "kind,delta,spare,master,x_um,y_um,anchor_um,clock_leaf,chain_after"
proc um {value} { global dbu; return [format %.2f [expr {$value / double($dbu)}]] }

# New flops: AXI_ERR next to the read data register, the write response next to the writer's error flop
set writer_error [find_inst "u_axi_writer.wr_error\$_SDFF_PP0_"]
set info_ports {m_axi_bresp[0] m_axi_bresp[1] m_axi_bid[0] m_axi_bid[1] m_axi_bid[2] m_axi_bid[3]}
set new_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend new_flops [list "axi_err\[$bit\]" [centre [lindex $rdata_flops $bit]] ""]
}
# The response code is read by the writer, so its buffer tree already reaches the writer's error flop. The ID
# is read nowhere in release 1.2: its flops stand three quarters of the way from the ports at the east edge to
# the writer, so that the wire from the port gives the hold delay at FF that no new delay cell may give
# (halfway left -0.5 ps in scan_shift).
for {set bit 0} {$bit < 6} {incr bit} {
  set port [lindex $info_ports $bit]
  if {$bit < 2} {
    set anchor [centre $writer_error]
  } else {
    set box [[$block findBTerm $port] getBBox]
    lassign [centre $writer_error] wx wy
    set anchor [list [expr {(([$box xMin] + [$box xMax]) / 2 + 3 * $wx) / 4}] \
      [expr {(([$box yMin] + [$box yMax]) / 2 + 3 * $wy) / 4}]]
  }
  lappend new_flops [list "info\[$bit\]" $anchor $port]
}
foreach entry $new_flops {
  lassign $entry role anchor port
  lassign $anchor ax ay
  set flop [take_spare SDFHx1_ASAP7_75t_L $ax $ay]
  untie $flop
  lassign [centre $flop] fx fy

  # Clock, scan enable and chain from the nearest host
  set host [nearest_host $fx $fy]
  set successor [lindex [chain_successor $host] 0]
  attach [$flop findITerm CLK] [pin_net $host CLK]
  attach [$flop findITerm SE] [pin_net $host SE]
  attach [$flop findITerm SI] [pin_net $host QN]
  set output [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $role]_qn"]
  attach [$flop findITerm QN] $output
  attach $successor $output
  lappend hosts $flop

  if {[string match axi_err* $role]} {
    set index [string range $role 8 end-1]
    dict set ports "axi_err_qn\[$index\]" $output
    set next [odb::dbNet_create $block "eco_axi_err${index}_next"]
    attach [$flop findITerm D] $next
    dict set ports "axi_err_next\[$index\]" $next
  } else {
    set index [string range $role 5 end-1]
    dict set ports "info_qn\[$index\]" $output
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $port]
      $bterm connect $net
      dict set touched $port 1
    }
    # An unread port gets its input buffer from a spare too
    set loads [llength [$net getITerms]]
    if {$loads == 0} {
      lassign [centre $flop] bx by
      set buffer [take_spare BUFx2_ASAP7_75t_R $bx $by]
      untie $buffer
      attach [$buffer findITerm A] $net
      set net [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $port]_buffered"]
      attach [$buffer findITerm Y] $net
      lassign [centre $buffer] bx by
      $buffer setDoNotTouch 1
      puts $report "gate,$port input buffer,[$buffer getName],BUFx2_ASAP7_75t_R,[um $bx],[um $by],,,"
    } else {
      # The port's buffer tree drives the writer: take the net of the tree whose loads lie nearest the flop
      set tree {}
      set pending [list $net]
      while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
          set next [pin_net $load Y]
          lappend tree $next
          lappend pending $next
        }
      }
      set best_distance inf
      foreach candidate $tree {
        foreach iterm [$candidate getITerms] {
          if {![$iterm isInputSignal]} continue
          lassign [centre [$iterm getInst]] lx ly
          set distance [expr {hypot($lx - $fx, $ly - $fy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set net $candidate
          }
        }
      }
    }
    attach [$flop findITerm D] $net
  }
  puts $report "flop,$role,[$flop getName],SDFHx1_ASAP7_75t_L,[um $fx],[um $fy],[um [expr {hypot($fx - $ax, $fy - $ay)}]],[[pin_net $host CLK] getName],[$host getName]"
}

# Outputs of the delta that drive the response flops
for {set index 0} {$index < 6} {incr index} {
  set next [odb::dbNet_create $block "eco_rdata[lindex $rdata_bits $index]_next"]
  dict set ports "rdata_next\[$index\]" $next
  attach [[lindex $rdata_flops $index] findITerm D] $next
}

# Gates, each where its bound neighbours are: the drivers of its inputs and the loads of its outputs in the
# base layout, and the spares already bound
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set internal {}
set remaining $gates
while {[llength $remaining]} {
  set next_round {}
  set progress 0
  foreach gate $remaining {
    lassign $gate name master pins
    set points {}
    set output_pin [expr {[dict exists $pins Y] ? "Y" : ""}]
    dict for {pin net_name} $pins {
      if {[dict exists $ports $net_name]} {
        set net [dict get $ports $net_name]
        if {$pin ne $output_pin} {
          set driver [driver_of $net]
          if {$driver ne ""} { lappend points [centre $driver] }
        } else {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend points [centre [$iterm getInst]] }
          }
        }
      } elseif {[dict exists $internal $net_name]} {
        lappend points [dict get $internal $net_name]
      }
    }
    if {![llength $points]} {
      lappend next_round $gate
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set spare [take_spare $master $x $y]
    untie $spare
    lassign [centre $spare] sx sy
    dict for {pin net_name} $pins {
      if {![dict exists $ports $net_name]} {
        if {![is_internal $net_name]} { error "eco: the delta's port $net_name has no net in the layout" }
        dict set ports $net_name [odb::dbNet_create $block "eco_[string trim $net_name _]"]
      }
      attach [$spare findITerm $pin] [dict get $ports $net_name]
      dict set internal $net_name [list $sx $sy]
    }
    $spare setDoNotTouch 1
    puts $report "gate,$name,[$spare getName],$master,[um $sx],[um $sy],[um [expr {hypot($sx - $x, $sy - $y)}]],,"
    set progress 1
  }
  if {!$progress} { error "eco: [llength $next_round] gates have no bound neighbour" }
  set remaining $next_round
}

source [file join [file dirname [info script]] eco_repeat.tcl]
close $report

# Nets of the delta's ports that no gate reached are an error
foreach port {events4_next events4_qn cmd_valid_qn cmd_write_qn rsp_valid_qn} {
  if {![dict exists $touched [[dict get $ports $port] getName]]} { puts "eco: note: $port is not read by the delta" }
}

# Wires of every touched net go; the routing step draws them again
set touched_file [open $::env(TOUCHED) w]
set shape [odb::dbShape]
set removed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      dict incr removed [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file
puts "eco: wire taken off the touched nets: [join [lmap layer [lsort [dict keys $removed]] {
  format {%s %.0f um} $layer [expr {[dict get $removed $layer] / double($dbu)}]
}] {, }]"
puts "eco: [dict size $used] spares bound, [dict size $touched] nets to route"
write_def $::env(OUT_DEF)
