# The spare gates are of the weakest drive and stand up to 30 um apart, so no net of the change drives more
# than three inputs
set_max_fanout 3 [current_design]
