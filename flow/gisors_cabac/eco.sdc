# Constraints of the post-route ECO stage at the top: the functional mode with scan_en free, so that shift
# paths are repaired too, and scan_mode held at 0 as sign-off's functional modes hold it.
# The implementation grade's functional mode, written by scripts/grade_sdc.py (the Makefile's TOP_GRADE)
source $::env(TOP_GRADE_SDC)/gisors_cabac.func.sdc
unset_case_analysis [get_ports scan_en]

# Input ports' hold. Their budgets count from the register clock pin nearest the mean arrival, which
# sign-off picks at each corner alone, and this stage once for both corners. At FF sign-off's pin arrived
# 11 ps earlier than the one of this stage, and 30 input ports ended 2.9 ps short of hold (run record
# grade-900-1). So the inputs' minimum arrival is taken 15 ps earlier here, and the stage pads them for it;
# sign-off's own constraints keep 0.
set input_hold_pad 15
set_input_delay {*}$core_outside -min -$input_hold_pad [get_ports {syn_valid* syn_data*}]
set_input_delay {*}$core_outside -min -$input_hold_pad $axi_inputs
set_input_delay {*}$cfg_outside -min -$input_hold_pad [get_ports -filter {direction == input} s_axil_*]
set_input_delay {*}$core_outside -min -$input_hold_pad [get_ports pmu_pwr_ack]
set_input_delay {*}$core_outside -min -$input_hold_pad [get_ports scan_in*]

# Input ports' setup, for the same reason at SS: on the first layout with the tile edge bands sign-off's pin
# arrived 30 ps later than the one of this stage (498 against 468 ps), and the hold repair here had left the
# path from m_axi_wready to m_axi_wvalid at +0.2 ps, which sign-off read at -13.6 ps (run record
# port-bands-1). So the inputs' maximum arrival is taken 40 ps later here, which keeps the repair from
# spending that margin; sign-off's own constraints keep the budgets.
set input_setup_pad 40
set_input_delay {*}$core_outside -max [expr {$SYNTAX_PS + $input_setup_pad}] [get_ports {syn_valid* syn_data*}]
set_input_delay {*}$core_outside -max [expr {$AXI_PS + $input_setup_pad}] $axi_inputs
set_input_delay {*}$cfg_outside -max [expr {$AXIL_PS + $input_setup_pad}] [get_ports -filter {direction == input} s_axil_*]
set_input_delay {*}$core_outside -max [expr {$PMU_PS + $input_setup_pad}] [get_ports pmu_pwr_ack]
set_input_delay {*}$core_outside -max [expr {$HALF_PS + $input_setup_pad}] [get_ports scan_in*]
