# Top functional mode

set core_period 889
set reg_period 10000
source [file join [file dirname [info script]] tcc_top_clocks.sdc]

# Hold scan off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the clamps follow POWER.iso_en and the reset synchronizers are used
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tcc_top_ports.sdc]
source [file join [file dirname [info script]] tcc_top_crossings.sdc]
source [file join [file dirname [info script]] tcc_top_scan_idle.sdc]
