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
