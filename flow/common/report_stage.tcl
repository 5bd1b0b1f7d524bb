# Timing of one stage at the slow and fast corners, in the functional mode, with a DEF of the stage
#   ODB, SDC, REPORT, DEF, PROPAGATED (1 once the tree is built), PARASITICS (placement, global_routing or
#   extracted) and EXTRA_LIBS_SLOW and _FAST (hardened blocks) come from the environment

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The views that the platform lists and sign-off reads. RVT at FF has a later SIMPLE view beside them,
# whose delays would replace those of the listed one if both were read.
set view_dates {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $view_dates {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  set extra EXTRA_LIBS_[string toupper $corner]
  if {[info exists ::env($extra)]} {
    foreach lib $::env($extra) { read_liberty -corner $corner $lib }
  }
}

read_db $::env(ODB)
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
  # One extraction, read into each corner: a single read_spef leaves the fast corner on default values
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -$parasitics
}

set report $::env(REPORT)
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
foreach corner {slow fast} {
  puts "$corner setup wns [format %.1f [worst_slack -max -corner $corner]]"
  puts "$corner setup tns [format %.1f [total_negative_slack -max -corner $corner]]"
  puts "$corner hold wns [format %.1f [worst_slack -min -corner $corner]]"
  puts "$corner hold tns [format %.1f [total_negative_slack -min -corner $corner]]"
}
report_design_area
puts "cells: [llength [get_cells *]]"

# Paths out of and into hardened blocks, whose views hold only their port timing
if {[info exists ::env(BLOCK_MASTER)]} {
  set blocks [get_cells -filter "ref_name == $::env(BLOCK_MASTER)"]
  set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
  set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
  report_checks -path_delay max -corner slow -from $block_outputs -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -corner slow -to $block_inputs -group_path_count 5 -digits 1 >> $report
  puts "slow setup wns from block outputs [format %.1f [get_property [lindex [find_timing_paths -from $block_outputs -path_delay max -corner slow] 0] slack]]"
  puts "slow setup wns to block inputs [format %.1f [get_property [lindex [find_timing_paths -to $block_inputs -path_delay max -corner slow] 0] slack]]"
}

# Clock tree figures
if {$::clock_tree_built} {
  # Insertion delay and spread over the flops alone, as the port budgets count them. The SRAMs' read clocks
  # count as register clocks here, and they are clocked early on purpose (post_cts.tcl), so they are left out.
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set pins [dict filter $pins script {pin time} { expr {![string match fake* [get_property [get_property $pin instance] ref_name]]} }]
    set times [lsort -real [dict values $pins]]
    set mean [::clock_arrival::mean $pins]
    puts [format "%s flop insertion min %.1f mean %.1f max %.1f spread %.1f over %d flops" $corner \
      [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
      if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts "macro clock pin [get_full_name $pin] latency at SS early $early late $late"
      }
    }
  }
  # Insertion to each hardened block's clock pin, to which the block's own insertion is added
  if {[info exists ::env(BLOCK_MASTER)]} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(BLOCK_MASTER)"] -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
          puts "block clock pin [get_full_name $pin] latency at $corner early $early late $late"
        }
      }
    }
  }
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
}
# Spare cells: kind, place and connections, so that each stage shows them unchanged
set spares {}
set spare_places {}
set spare_fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  lappend spares "[$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] [lsort $pins]"
  lappend spare_places "[$inst getName] [$inst getLocation] [$inst getOrient]"
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} { incr spare_fixed }
}
set spares [lsort $spares]
set spare_flops [llength [lsearch -all $spares "* SDF*"]]
set spare_kept [llength [lsearch -all -regexp $spares {^\S+ \S+ 1 }]]
puts "spares: [llength $spares] cells, $spare_flops flops, $spare_kept kept from repair, $spare_fixed fixed, connections [format %08x [zlib crc32 [join $spares \n]]],\
 places [format %08x [zlib crc32 [join [lsort $spare_places] \n]]]"
if {[info exists ::env(DEF)]} { write_def $::env(DEF) }
