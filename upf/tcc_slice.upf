# Power intent of tcc_slice

# One domain on the switched rail
create_power_domain PD_SLICE -include_scope

# Supplies
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SW -domain PD_SLICE
create_supply_net VSS -domain PD_SLICE
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
# The board removes VDD_SW when tracing stops. The slice keeps no state
# through that: it restarts from slice_rst_n, so no retention is described.
add_port_state VDD_SW -state {on 0.63} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst tcc_slice_states -supplies {VDD_SW VSS}
add_pst_state running -pst tcc_slice_states -state {on ground}
add_pst_state off -pst tcc_slice_states -state {off ground}

# The slice's outputs are clamped in the parent, so the slice holds no isolation cell
