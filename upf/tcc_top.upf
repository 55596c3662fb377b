# Power intent of tcc_top

# Domains: the always-on top, and the four slices on the switched rail
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# Supplies
# VDD_SW is switched by the board, off the die, so no power switch is described.
# VSS is shared by both domains and joined in metal.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SLICE
create_supply_net VSS -domain PD_SLICE -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD -state {on 0.63}
add_port_state VDD_SW -state {on 0.63} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst tcc_top_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst tcc_top_states -state {on on ground}
add_pst_state slices_off -pst tcc_top_states -state {on off ground}

# No retention
# Software drains the queues and FIFOs before it clamps and resets a slice, and
# a slice restarts from slice_rst_n after power-up, so no state is retained.

# Isolation
# Every output of slice s passes an AND2 clamp in the parent (tcc_iso_clamp in
# u_isolation), which forces it to 0 while its enable is high. The enable is
# POWER.iso_en[s] and not test_mode, made on VDD. The clamps are ordinary
# cells of the RTL, so each strategy names them and no cell is inserted.
# The clamp bits follow the order of the clamp vector in tcc_isolation.
set clamped_ports {cin_ready rec_valid}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend clamped_ports "rec_data\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend clamped_ports "rec_eow_count\[$bit\]"
}
lappend clamped_ports rec_restart rec_zero_ref rec_idle bist_busy bist_fail
for {set bit 0} {$bit < 4} {incr bit} {
  lappend clamped_ports "scan_out\[$bit\]"
}

foreach slice {0 1 2 3} {
  set clamps {}
  set bit 0
  foreach port $clamped_ports {
    lappend clamps [list "u_isolation/g_slice\[$slice\]/u_clamp/g_bit\[$bit\]/u_and" "u_slice$slice/$port"]
    incr bit
  }
  set_isolation iso_slice$slice \
    -domain PD_SLICE \
    -elements [list u_slice$slice] \
    -applies_to outputs \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal "u_isolation/g_slice\[$slice\]/clamp" \
    -isolation_sense high \
    -location parent \
    -instance $clamps
}
