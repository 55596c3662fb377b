# Top placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/tcc_top/domains.tcl
read_db $::env(LEVEL_DIR)/pdn.odb
source $flow_dir/common/constraints.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set slices [top::slices]

# Check the constraints before placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $::env(LEVEL_DIR)/reports/check_setup.rpt

# Buffer the ports and drop the buffers that synthesis inserted
remove_buffers
buffer_ports

# Place globally, timing driven, against the slices' timing views
global_placement -timing_driven -density $::env(PLACE_DENSITY) -force_center_initial_place
estimate_parasitics -placement
reports::stage global_place

# Stitch the top's scan chains by location, one clock a chain
# Bits 16 to 22 of the scan ports serve core_clk and bit 23 reg_clk. A chain
# must not end on a synchronizer's first stage, whose input comes from the
# other clock, so such a flop trades places with the one before it.
proc stitch_chains { flops first_bit chain_count } {
  set band_height [[ord::get_db_block] micronsToDbu 5.4]
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members {}
    foreach entry [lrange $by_x [expr { $chain * $total / $chain_count }] \
      [expr { ($chain + 1) * $total / $chain_count - 1 }]] {
      lappend members [lindex $entry 1]
    }
    set ordered [scan::order_u $members $band_height]
    set last [expr { [llength $ordered] - 1 }]
    while { $last > 0 && [regexp {sync/stage0} [[lindex $ordered $last] getName]] } {
      set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
      incr last -1
    }

    set bit [expr { $first_bit + $chain }]
    set previous_net [scan::port_net "scan_in\[$bit\]"]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
    }
    scan::drive_port "scan_out\[$bit\]" $previous_net
    utl::info FLW 850 "Scan: chain $bit has [llength $ordered] flops."
  }
}

set reg_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend reg_flops [sta::sta_to_db_inst $cell]
}
set core_flops {}
foreach flop [scan::flops] {
  if { $flop ni $reg_flops } {
    lappend core_flops $flop
  }
}
set reg_scan {}
foreach flop $reg_flops {
  if { [string match SDFH* [[$flop getMaster] getName]] } {
    lappend reg_scan $flop
  }
}
stitch_chains $core_flops 16 7
stitch_chains $reg_scan 23 1
estimate_parasitics -placement
scan::buffer_output_ports $::env(PORT_BUFFER_CELL)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
repair_tie_fanout [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
reports::stage resized

# Repair setup on placement parasitics, then legalize again
# Hold waits for the clock tree. The buffers that timing repair spreads along
# the strip's long wires can leave slews over the limit, so slews are
# repaired once more.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect new cells to the supply and check every supply pin
global_connect
top::check_supplies

estimate_parasitics -placement
reports::stage place
write_db $::env(LEVEL_DIR)/placed.odb
