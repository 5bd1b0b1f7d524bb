# Picture of a placed block for the README: cells and macros, no wires
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach m {fakeregfile_128x64 fakeram_256x64} { read_lef $platform/lef/$m.lef }
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.22}] -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(IMAGE)
