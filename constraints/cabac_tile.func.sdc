# cabac_tile, functional mode (ps, fF)

# Parameters, the speed grade's: PERIOD_PS, the core clock's period, and the share of the cycle that the top
# takes outside the tile's ports: SPINE_IN_PS and SPINE_OUT_PS for the ports whose other end reaches across
# the spine (syn_valid, syn_data, rst_n, ctx_init_* and scan_in in; syn_ready and sub_* out), PORT_IN_PS and
# PORT_OUT_PS for the others. Each sign-off
# configuration sets them as its mode's variables; scripts/grade_sdc.py writes them ahead of this file for the
# other tools.
foreach parameter {PERIOD_PS PORT_IN_PS PORT_OUT_PS SPINE_IN_PS SPINE_OUT_PS} {
  if {![info exists $parameter]} { error "cabac_tile.func.sdc: the speed grade's $parameter is not set" }
}

# Clock
set period $PERIOD_PS
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Mode: scan logic held off
set_case_analysis 0 [get_ports scan_en] ;# shift enable fixed for the mode
set_case_analysis 0 [get_ports scan_mode] ;# test mode fixed for the mode

# Drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

# Port budgets
# Every port is registered at the tile edge, and the top's paths to and from the spine take the rest of the
# cycle. The stream, context-init and scan-in ports' other ends fan out across the spine or come from one
# unit for all eight tiles or from a chain stitched by place, so the top takes more of the cycle there (the specification's tile port budgets give each
# grade's shares and their reasons).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {syn_valid syn_data* rst_n ctx_init_* scan_in*}]
set spine_outputs [get_ports -filter "direction == output" {syn_ready sub_*}]
set_input_delay {*}$outside -max $PORT_IN_PS [delete_from_list $data_inputs $spine_inputs]
set_input_delay {*}$outside -max $SPINE_IN_PS $spine_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $PORT_OUT_PS [delete_from_list [all_outputs] $spine_outputs]
set_output_delay {*}$outside -max $SPINE_OUT_PS $spine_outputs
set_output_delay {*}$outside -min 0 [all_outputs]
