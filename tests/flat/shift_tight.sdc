# Planted fault: the scan shift constraints with 9.5 ns of setup uncertainty, which leaves 0.5 ns of the
# 10 ns shift cycle, so flat timing must fail setup in scan_shift

source [file join [file dirname [info script]] .. .. constraints gisors_cabac.scan_shift.sdc]
set_clock_uncertainty -setup 9500 [get_clocks core_clk]
