# Top scan shift

set core_period 10000
set reg_period 10000
source [file join [file dirname [info script]] tcc_top_clocks.sdc]

# Hold scan on, so every flop shifts from SI
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so the clamps pass the slices' chains and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released, as the tester does while it shifts
set_case_analysis 1 [get_ports core_rst_n]
# Same reason as above
set_case_analysis 1 [get_ports reg_rst_n]

source [file join [file dirname [info script]] tcc_top_ports.sdc]
source [file join [file dirname [info script]] tcc_top_crossings.sdc]
