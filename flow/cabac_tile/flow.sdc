# Flow constraints: the functional mode with the scan controls free, so that shift paths are repaired too
# The implementation grade's functional mode, written by scripts/grade_sdc.py (the Makefile's TILE_GRADE)
source $::env(TILE_GRADE_SDC)/cabac_tile.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
