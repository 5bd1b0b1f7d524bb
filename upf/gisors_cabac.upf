# Power intent of gisors_cabac (IEEE 1801-2015)
upf_version 3.0

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_NORTH -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_NORTH -elements {u_tile_n0 u_tile_n1 u_tile_n2 u_tile_n3} \
  -supply {primary SS_NORTH}

# Supply states
# Both rails run at the same voltage, so no level shifters are needed. VDD_SW
# is switched by the chip, outside this block, so no switch is created here.
add_power_state SS_AON -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_NORTH -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_AON -domain \
  -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_NORTH -domain \
  -state RUN {-logic_expr {SS_NORTH == ON}} \
  -state OFF {-logic_expr {SS_NORTH == OFF}}

# Isolation
# The north outputs are clamped to 0 in the top by the RTL's own cells
# (cabac_iso_and, one AND gate per bit in top_clamp). The clamps sit in PD_AON
# and close while u_power_ctrl/clamp_enable is low, which an always-on
# register of top_power_ctrl holds while the row is off and scan mode forces
# high. The netlists are flat and that signal has no net of its own there, so
# the outputs get no isolation strategy, and no tool adds cells for them. A
# tool that knows isolation only by its library cells lists them as crossings
# without isolation.

# Inputs of the north tiles come from PD_AON and need no isolation. No clock
# leaves PD_NORTH: the north tile clocks are gated in the top.
set_isolation ISO_NORTH_INPUTS -domain PD_NORTH -applies_to inputs -no_isolation
