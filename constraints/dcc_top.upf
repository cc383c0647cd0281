upf_version 2.0
set_scope .

# SUPPLY PORTS
create_supply_port VDD -direction in
create_supply_port VDD_CMP -direction in
create_supply_port VSS -direction in

# SUPPLY NETS
create_supply_net VDD
create_supply_net VDD_CMP
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_CMP -ports VDD_CMP
connect_supply_net VSS -ports VSS

# SUPPLY SETS
# VDD_CMP is switched by the board regulator, so the design has no power switch and PD_CMP
# takes the rail straight from its port.
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_CMP -function {power VDD_CMP} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_CMP -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7} \
  -supply {primary SS_CMP}

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_CMP -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst dcc_top_pst -supplies {VDD VDD_CMP VSS}
add_pst_state compress -pst dcc_top_pst -state {ON ON GND}
add_pst_state bypass -pst dcc_top_pst -state {ON OFF GND}

# ISOLATION
# The clamps are in the RTL (dcc_clamp, one AND2x2_ASAP7_75t_R per bit), placed in PD_TOP at the
# tile pins. clamp_pass is low while PD_CMP may be off, from the mode controller or, in scan mode,
# from pwr_cmp_good. Tile inputs are always driven by PD_TOP and need no isolation.
set_isolation iso_cmp_outputs -domain PD_CMP -applies_to outputs \
  -isolation_supply_set SS_TOP -clamp_value 0 \
  -isolation_signal clamp_pass -isolation_sense low -location parent
map_isolation_cell iso_cmp_outputs -domain PD_CMP -lib_model_name dcc_clamp \
  -port {data_in UPF_GENERIC_DATA} -port {pass clamp_pass} -port {data_out UPF_GENERIC_OUTPUT}

# LEVEL SHIFTERS
# Both rails are 0.7 V nominal.
set_level_shifter no_shift_cmp -domain PD_CMP -applies_to both -no_shift
