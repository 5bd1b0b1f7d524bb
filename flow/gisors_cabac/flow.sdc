# Flow constraints: the functional mode with scan_en free, so that shift paths are repaired too
# The implementation grade's functional mode, written by scripts/grade_sdc.py (the Makefile's TOP_GRADE)
source $::env(TOP_GRADE_SDC)/gisors_cabac.func.sdc
unset_case_analysis [get_ports scan_en]
