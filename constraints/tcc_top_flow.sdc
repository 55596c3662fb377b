# Top constraints for the flow

# Find the shared files, also from the copy that ORFS reads in its results folder
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir tcc_top_clocks.sdc]]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}

# Time functional clocks with scan_en and test_mode free, so shift paths also get hold repair
set core_period 889
set reg_period 10000
source [file join $constraints_dir tcc_top_clocks.sdc]
source [file join $constraints_dir tcc_top_ports.sdc]
source [file join $constraints_dir tcc_top_crossings.sdc]
source [file join $constraints_dir tcc_top_scan_idle.sdc]

# The test pins change only on the tester's 10 ns cycle, and every sign-off mode holds them by
# case analysis. Leave their setup untimed so that the flow builds no fast tree for them; hold
# stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Find the core reset's test bypass as the load beside the first synchronizer stage, because
# synthesis names the bypass gate afresh
set core_reset_net [get_nets -of_objects [get_pins u_core_reset/u_stage0/SETN]]
set core_reset_bypass [get_pins -of_objects $core_reset_net \
  -filter "direction == input && full_name !~ u_core_reset/u_stage*"]

# The core reset's test bypass carries core_rst_n only while test_mode is 1. The functional
# modes hold test_mode at 0 and shift mode holds core_rst_n at 1, so no timed mode sees the
# port's transition through the bypass; left timed here, it bound the whole reset tree to the
# port's input delay. The port's route to the synchronizer stays timed.
set_false_path -setup -from [get_ports core_rst_n] -through $core_reset_bypass

# Neither Liberty nor the mode constraints bound fanout or slew. In the top's eighth pass the
# distributor's wires reached 0.371 ns of slew at FF (49 pins over the 0.32 ns limit) while the
# flow's estimate met it; the slice closed the same class with these two bounds, which every
# repair of the flow honours from placement on.
set_max_fanout 96 [current_design]
set_max_transition 150 [current_design]
