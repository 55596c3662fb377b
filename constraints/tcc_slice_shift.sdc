# Slice scan shift

set core_period 10000
source [file join [file dirname [info script]] tcc_slice_clocks.sdc]

# Hold scan on, so every flop shifts from SI
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as the tester does through the whole scan test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tcc_slice_ports.sdc]
