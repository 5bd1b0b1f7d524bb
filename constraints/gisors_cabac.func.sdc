# gisors_cabac, functional mode (ps, fF)

# Parameters, the speed grade's: PERIOD_PS, the core clock's period, and the port budgets, the share of the
# cycle taken outside each port group: SYNTAX_PS (syntax streams), AXI_PS (AXI4 master), AXIL_PS (AXI4-Lite
# register port and cfg_irq, on cfg_clk), PMU_PS (power management handshake) and HALF_PS (cfg_phase and the
# scan ports, half the cycle). Each sign-off configuration sets them as its mode's variables;
# scripts/grade_sdc.py writes them ahead of this file for the other tools.
foreach parameter {PERIOD_PS SYNTAX_PS AXI_PS AXIL_PS PMU_PS HALF_PS} {
  if {![info exists $parameter]} { error "gisors_cabac.func.sdc: the speed grade's $parameter is not set" }
}

# Core clock
set period $PERIOD_PS
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register port clock
# The phase register enables the divider's clock gate every other cycle, so the gate's output is core_clk
# divided by two. The gate is found by its instance name in cabac_cfg_clock.
set cfg_gate [get_cells -hierarchical -filter {ref_name == ICGx2_ASAP7_75t_R} *u_cfg_gate*]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects $cfg_gate -filter {direction == output}]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Syntax streams, west edge
# syn_ready goes back to the same producers as syn_valid, so it gets the same share.
set_input_delay {*}$core_outside -max $SYNTAX_PS [get_ports {syn_valid* syn_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {syn_valid* syn_data*}]
set_output_delay {*}$core_outside -max $SYNTAX_PS [get_ports syn_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports syn_ready*]

# AXI4 write master, east edge
# The NoC registers its ready and response signals, so the inputs get the same half cycle as the outputs.
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$core_outside -max $AXI_PS $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max $AXI_PS [get_ports -filter {direction == output} m_axi_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} m_axi_*]

# AXI4-Lite register port on cfg_clk
# cfg_irq leaves beside the register port and goes to the same interrupt controller, so it gets its budget.
set_input_delay {*}$cfg_outside -max $AXIL_PS [get_ports -filter {direction == input} s_axil_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter {direction == input} s_axil_*]
set_output_delay {*}$cfg_outside -max $AXIL_PS [get_ports -filter {direction == output} {s_axil_* cfg_irq}]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter {direction == output} {s_axil_* cfg_irq}]

# cfg_phase tells outside logic which core_clk edge is a cfg_clk edge, so it is timed on core_clk
set_output_delay {*}$core_outside -max $HALF_PS [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# Power management handshake, far neighbor
set_input_delay {*}$core_outside -max $PMU_PS [get_ports pmu_pwr_ack]
set_input_delay {*}$core_outside -min 0 [get_ports pmu_pwr_ack]
set_output_delay {*}$core_outside -max $PMU_PS [get_ports pmu_pwr_req]
set_output_delay {*}$core_outside -min 0 [get_ports pmu_pwr_req]

# Scan ports
# The chains are stitched through these pins, so they keep a budget in the
# functional modes too; the tester drives them like the tile's, half a cycle.
set_input_delay {*}$core_outside -max $HALF_PS [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $HALF_PS [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Each reset enters a two-flop synchronizer, so it is asynchronous at the pin. The bound keeps the wire to
# the first stage short, and hold is not checked because the synchronizer absorbs the arrival.
set resets [get_ports {core_rst_n cfg_rst_n axi_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
