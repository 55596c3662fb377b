# Slice port budgets

# Drive and load every port. Set no_port_drivers before sourcing to write timing views, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Counter transfers and FIFO credit from the top's flops
set top_flops [get_ports {cin_valid cin_count* cin_flush cin_data* rec_space*}]
set_input_delay {*}$core_edge -max 460 $top_flops
set_input_delay {*}$core_edge -min 0 $top_flops

# Ready into the top's queue select
set_output_delay {*}$core_edge -max 530 [get_ports cin_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cin_ready]

# Record words and status through the clamps
set clamped [get_ports {rec_valid rec_data* rec_eow_count* rec_restart rec_zero_ref rec_idle bist_busy bist_fail}]
set_output_delay {*}$core_edge -max 490 $clamped
set_output_delay {*}$core_edge -min 0 $clamped

# BIST start from the top's flop
set_input_delay {*}$core_edge -max 460 [get_ports bist_start]
set_input_delay {*}$core_edge -min 0 [get_ports bist_start]

# Reset from the top's flop, which leaves room for the slice's own reset tree
set_input_delay {*}$core_edge -max 400 [get_ports slice_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports slice_rst_n]

# Test pins
set_input_delay {*}$core_edge -max 460 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
