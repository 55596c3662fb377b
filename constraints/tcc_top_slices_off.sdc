# Top with the slices off

set core_period 889
set reg_period 10000
source [file join [file dirname [info script]] tcc_top_clocks.sdc]

# Hold scan off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the clamps follow POWER.iso_en
set_case_analysis 0 [get_ports test_mode]

# Find the four POWER.iso_en flops
set iso_flops {}
foreach flop [all_registers -cells] {
  if {[string match *u_regfile?iso_en* [get_full_name $flop]]} {
    lappend iso_flops $flop
  }
}
if {[llength $iso_flops] != 4} {
  error "tcc_top_slices_off.sdc: [llength $iso_flops] flops match *u_regfile?iso_en*, where POWER.iso_en has 4"
}

# Hold each flop at 1 on its output pins, which is 0 on a QN
foreach flop $iso_flops {
  foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
    set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
    # Engage every clamp, as software does before the board removes VDD_SW
    set_case_analysis $value $pin
  }
}

# Check that every clamp now holds its output at 0
set clamps 0
foreach cell [get_cells -hierarchical *] {
  if {![string match *u_isolation*u_and* [get_full_name $cell]]} {
    continue
  }
  incr clamps
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      error "tcc_top_slices_off.sdc: clamp [get_full_name $cell] is not held at 0"
    }
  }
}
if {$clamps == 0} {
  error "tcc_top_slices_off.sdc: no clamp matches *u_isolation*u_and*"
}

source [file join [file dirname [info script]] tcc_top_ports.sdc]
source [file join [file dirname [info script]] tcc_top_crossings.sdc]
source [file join [file dirname [info script]] tcc_top_scan_idle.sdc]
