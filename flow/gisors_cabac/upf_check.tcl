# Power intent read by the router on the routed top and held against the layout

read_db $::env(ODB)
set block [ord::get_db_block]
set upf $::env(UPF)
set out $::env(OUT)
file mkdir $out
set problems 0

proc problem {text} {
  incr ::problems
  if {$::problems <= 40} { puts "upf check: ERROR $text" }
}

# Read
# A warning of the reader counts as a problem, because the command it names was not taken as written.
if {[catch {tee -variable messages [list read_upf -file $upf]} message]} {
  puts "upf check: ERROR reading $upf: $message"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} { problem "reading $upf: $line" }
}
puts "upf check: read $upf"

# Supplies as the tool took them
# The database keeps domains and isolation but not supply sets, so the supplies are taken from the tool's own
# write_upf, run in a safe interpreter that records the supply commands and ignores the rest.
set read_back [file join $out read_back.upf]
write_upf $read_back

proc record {command args} { lappend ::recorded($command) $args }

set reader [interp create -safe]
foreach command {create_supply_port create_supply_net connect_supply_net create_supply_set associate_supply_set} {
  set recorded($command) {}
  $reader alias $command record $command
}
$reader eval {proc unknown {args} {}}
set channel [open $read_back]
$reader eval [read $channel]
close $channel
interp delete $reader

proc name_and_options {words} {
  set name ""
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string index $word 0] eq "-"} {
      incr i
      lappend options $word [lindex $words $i]
    } else {
      set name $word
    }
  }
  return [list $name $options]
}

array set function {}
foreach words $recorded(create_supply_set) {
  lassign [name_and_options $words] set options
  foreach {option value} $options {
    if {$option eq "-function"} { set function($set,[lindex $value 0]) [lindex $value 1] }
  }
}
array set primary {}
foreach words $recorded(associate_supply_set) {
  lassign [name_and_options $words] set options
  foreach {option value} $options {
    if {$option eq "-handle" && [regexp {^(.+)\.primary$} $value -> domain]} { set primary($domain) $set }
  }
}

# Supply nets and ports against the layout's
set layout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend layout_nets [$net getName] }
}
set upf_nets {}
foreach words $recorded(create_supply_net) { lappend upf_nets [lindex [name_and_options $words] 0] }
if {[lsort $upf_nets] ne [lsort $layout_nets]} {
  problem "supply nets [lsort $upf_nets] in the UPF, [lsort $layout_nets] in the layout"
}
puts "upf check: supply nets [lsort $upf_nets], layout [lsort $layout_nets]"

set upf_ports {}
foreach words $recorded(create_supply_port) { lappend upf_ports [lindex [name_and_options $words] 0] }
foreach port $upf_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    problem "supply port $port is not a supply pin of the layout"
  }
}
foreach words $recorded(connect_supply_net) {
  lassign [name_and_options $words] net options
  foreach {option ports} $options {
    if {$option ne "-ports"} continue
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net} {
        problem "supply port $port is on $net in the UPF but not in the layout"
      }
    }
  }
}

# Domains and their elements
set scope_domain ""
array set domain_of {}
array set rail {}
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  if {![info exists primary($name)]} {
    problem "domain $name has no primary supply set"
    continue
  }
  set set $primary($name)
  foreach kind {power ground} {
    if {![info exists function($set,$kind)]} {
      problem "supply set $set of $name has no $kind net"
      set rail($name,$kind) ""
    } else {
      set rail($name,$kind) $function($set,$kind)
    }
  }
  puts "upf check: domain $name on $rail($name,power) and $rail($name,ground), elements [$domain getElements]"
  foreach element [$domain getElements] {
    if {$element eq "."} {
      if {$scope_domain ne ""} { problem "both $scope_domain and $name hold the scope" }
      set scope_domain $name
      continue
    }
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      problem "element $element of $name is not an instance of the layout"
      continue
    }
    if {[info exists domain_of($element)]} { problem "$element is in both $domain_of($element) and $name" }
    set domain_of($element) $name
  }
}
if {$scope_domain eq ""} { problem "no domain holds the scope" }

# Every instance in its domain
# The north tiles go in PD_NORTH and everything else in PD_AON, and every supply pin is on its domain's net.
array set count {}
array set pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [expr {[info exists domain_of($name)] ? $domain_of($name) : $scope_domain}]
  incr count($domain)
  set north [expr {[[$inst getMaster] getName] eq "cabac_tile" && [string match u_tile_n* $name]}]
  set expected [expr {$north ? "PD_NORTH" : "PD_AON"}]
  if {$domain ne $expected} { problem "$name is in $domain, not $expected" }
  if {![info exists rail($domain,power)]} continue
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { set kind power }
      GROUND { set kind ground }
      default { continue }
    }
    set net [$iterm getNet]
    set net [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    incr pins($domain,$kind,$net)
    if {$net ne $rail($domain,$kind)} {
      problem "$name/[[$iterm getMTerm] getName] of $domain is on $net, not $rail($domain,$kind)"
    }
  }
}
foreach domain [lsort [array names count]] {
  puts "upf check: $domain holds $count($domain) instances"
}
foreach key [lsort [array names pins]] {
  lassign [split $key ,] domain kind net
  puts "upf check: $domain $kind pins on $net: $pins($key)"
}

# Isolation
# A strategy's control signal must be a net, port or pin of the layout.
foreach isolation [$block getIsolations] {
  set signal [$isolation getIsolationSignal]
  puts "upf check: isolation [$isolation getName] of [[$isolation getPowerDomain] getName],\
    [$isolation getAppliesTo], signal '$signal'"
  if {$signal eq ""} continue
  if {[$block findNet $signal] eq "NULL" && [$block findBTerm $signal] eq "NULL" && [$block findITerm $signal] eq "NULL"} {
    problem "isolation signal $signal of [$isolation getName] is not in the layout"
  }
}

# Verdict
if {$problems > 0} {
  puts "upf check: FAIL, $problems problems"
  exit 1
}
puts "upf check: PASS"
