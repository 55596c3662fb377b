# Slice BIST mode

set core_period 889
source [file join [file dirname [info script]] tcc_slice_clocks.sdc]

# Hold scan off, because BIST runs on functional clocks
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, because BIST runs on functional clocks
set_case_analysis 0 [get_ports test_mode]

# Find the memory test's busy flop, which switches the RAM inputs to the test
set busy_flops {}
foreach flop [all_registers -cells] {
  if {[string match *u_bist?bist_busy* [get_full_name $flop]]} {
    lappend busy_flops $flop
  }
}
if {[llength $busy_flops] != 1} {
  error "tcc_slice_bist.sdc: [llength $busy_flops] flops match *u_bist?bist_busy*, where there is 1"
}

# Hold it at 1 on its output pins, which is 0 on a QN
foreach pin [get_pins -of_objects $busy_flops -filter "direction == output"] {
  set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
  # Time the RAMs as the running test drives them; func times both sides of the switch
  set_case_analysis $value $pin
}

source [file join [file dirname [info script]] tcc_slice_ports.sdc]
source [file join [file dirname [info script]] tcc_slice_scan_idle.sdc]
