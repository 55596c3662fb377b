# Slice constraints for the flow

# Find the shared files, also from the copy that ORFS reads in its results folder
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir tcc_slice_clocks.sdc]]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}

# Time functional clocks with scan_en and test_mode free, so shift paths also get hold repair
set core_period 889
source [file join $constraints_dir tcc_slice_clocks.sdc]
source [file join $constraints_dir tcc_slice_ports.sdc]
source [file join $constraints_dir tcc_slice_scan_idle.sdc]

# The test pins change only on the tester's 10 ns cycle, and every sign-off mode holds them by
# case analysis. Leave their setup untimed so that the flow builds no fast tree for them; hold
# stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Neither Liberty nor the mode constraints bound fanout. Placement repair left the slot
# select u_store/net6656 whole at 122 loads behind one BUFx10, and its routed slews broke
# the 0.32 ns limit at FF (43 pins, 0.339 ns worst) while the flow's estimate met it. A bound
# that every repair of the flow honours, from placement on, splits such nets before the tree.
# Nets of up to 104 loads met the limit in that slice, and a bound of 40 split 259 nets and
# cost 96 ps of setup on the routed database.
set_max_fanout 96 [current_design]

# The fanout bound alone left the slice reset's last buffer driving 91 loads over a long wire, with
# 197 ps of slew at its far end, and the reset's path to a slot's clock gate missed setup by 72.5
# ps on the routed slice. A slew bound well under the 320 ps limit makes the same repairs buffer
# such wires.
set_max_transition 150 [current_design]
