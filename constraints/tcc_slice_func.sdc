# Slice functional mode

set core_period 889
source [file join [file dirname [info script]] tcc_slice_clocks.sdc]

# Hold scan off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, as in every functional cycle
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tcc_slice_ports.sdc]
source [file join [file dirname [info script]] tcc_slice_scan_idle.sdc]
