# Top port budgets

# Drive and load every port. Set no_port_drivers before sourcing to write timing views, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Counter stream
set counter_in [get_ports {cnt_valid cnt_data*}]
set_input_delay {*}$core_edge -max 360 $counter_in
set_input_delay {*}$core_edge -min 0 $counter_in
set_output_delay {*}$core_edge -max 470 [get_ports cnt_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cnt_ready]

# Packed output
set_input_delay {*}$core_edge -max 360 [get_ports pk_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pk_ready]
set packed_out [get_ports {pk_valid pk_data* pk_keep* pk_slice* pk_header*}]
set_output_delay {*}$core_edge -max 470 $packed_out
set_output_delay {*}$core_edge -min 0 $packed_out

# Register port
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 4500 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -max 4500 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# Resets
set_input_delay {*}$core_edge -max 360 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge -max 4500 [get_ports reg_rst_n]
set_input_delay {*}$reg_edge -min 0 [get_ports reg_rst_n]

# Test pins
set_input_delay {*}$core_edge -max 360 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Scan chains 0 to 22 on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# Scan chain 23 on reg_clk
set_input_delay {*}$reg_edge -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_edge -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[23]}]
