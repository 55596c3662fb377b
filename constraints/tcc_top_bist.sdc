# Top BIST mode

set core_period 889
set reg_period 10000
source [file join [file dirname [info script]] tcc_top_clocks.sdc]

# Hold scan off, because BIST runs on functional clocks
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, because BIST is started from the register port in normal operation
set_case_analysis 0 [get_ports test_mode]

# Find the memory test's active flop, which switches the FIFO macros' inputs to the test
set active_flops {}
foreach flop [all_registers -cells] {
  if {[string match *u_bist?mem_active* [get_full_name $flop]]} {
    lappend active_flops $flop
  }
}
if {[llength $active_flops] != 1} {
  error "tcc_top_bist.sdc: [llength $active_flops] flops match *u_bist?mem_active*, where there is 1"
}

# Hold it at 1 on its output pins, which is 0 on a QN
foreach pin [get_pins -of_objects $active_flops -filter "direction == output"] {
  set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
  # Time the FIFO macros as the running test drives them; func times both sides of the switch
  set_case_analysis $value $pin
}

source [file join [file dirname [info script]] tcc_top_ports.sdc]
source [file join [file dirname [info script]] tcc_top_crossings.sdc]
source [file join [file dirname [info script]] tcc_top_scan_idle.sdc]
