# Flow constraints: the functional mode with scan_en and scan_mode free, so that shift paths are repaired too,
# and so that the nets that scan_mode alone drives switch for the router's repair: held constant, their slew
# is not counted, and one such net at the clamps read 290 ps at SS in sign-off (run record grade-900-1)
# The implementation grade's functional mode, written by scripts/grade_sdc.py (the Makefile's TOP_GRADE)
source $::env(TOP_GRADE_SDC)/gisors_cabac.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
