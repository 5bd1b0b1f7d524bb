# Synthesis of a mutant's boundary module for its proof, with the settings of synth.tcl that the proof
# relies on: every register kept by name and in its own polarity
#   gatesyn tools/mutant_synth.tcl top=NAME files=LIST.f out=DIR srams=boxes|models [threads=N]

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "mutant_synth.tcl: expected key=value, got '$word'"
  }
  dict set option $key $value
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
set_thread_count [expr {[dict exists $option threads] ? [dict get $option threads] : 4}]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
# With the models, the SRAMs are the design's own logic and have no cell: every bit becomes a register
if {[dict get $option srams] eq "boxes"} {
  read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]
} else {
  set_memory_limit 16384
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

set list [open [dict get $option files]]
set sources [lmap line [split [read $list] \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }]
close $list
read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top
set kept [get_cells -hierarchical -filter {ref_name == AND2x2_ASAP7_75t_R || ref_name == ICGx2_ASAP7_75t_R}]
if {[llength $kept]} { set_dont_touch $kept }

synthesize -effort medium -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
