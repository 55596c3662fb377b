# Slice floorplan

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
suppress_message PPL 70

read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(DESIGN_NAME)
source $flow_dir/common/constraints.tcl
set block [ord::get_db_block]

# Swap flops for scan flops, and stitch the chains after global placement
scan::replace_flops scan_en ""
scan::connect_clock_gates scan_en
scan::tie_scan_inputs

# Give each tie cell one load
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

# Sum the areas of cells and macros
set cell_area 0.0
set macro_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$master getName] eq $::env(SLICE_RAM_MASTER) } {
    lappend rams $inst
  }
}
if { [llength $rams] != 8 } {
  utl::error FLW 730 "Expected 8 $::env(SLICE_RAM_MASTER) macros, found [llength $rams]."
}

# Size the core so that cells and macros fill CORE_UTILIZATION of it
set row_height 0.270
set site_width 0.054
set margin $::env(CORE_MARGIN)
set core_target [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) }]
set rows [expr { round(sqrt($core_target / $::env(CORE_ASPECT_RATIO)) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { round($core_target / $core_height / $site_width) * $site_width }]

# Widen the side margins by the aspect ratio, so that die and core are both 1.4:1
set side_margin [expr { round($margin * $::env(CORE_ASPECT_RATIO) / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $side_margin }]
set die_height [expr { $core_height + 2 * $margin }]
utl::info FLW 731 [format "Area: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr { $side_margin + $core_width }] \
    [expr { $margin + $core_height }]]
source $::env(MAKE_TRACKS)

# Place the counter RAMs
# Set A stands in the north-west corner and set B in the north-east corner,
# each as two banks (rows) of two halves (columns) flush with the core edges.
# The pins are on the west edge of the unmirrored macro, so set A is mirrored
# (MY) and set B is not, and both face the lanes in the centre. The inner half
# of each set is half 0. The outer half routes its pins over the inner macro on M5
# and M6 through the channel between them.
set core [$block getCoreArea]
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set core_yhi [ord::dbu_to_microns [$core yMax]]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set m4_pitch 0.048

# Leave a gap between the banks. The first read data pin sits 48 nm above
# the macro's bottom edge, and its M4 access broke the spacing rule to the
# abutting macro below on every routed try.
set bank_gap [expr { round($::env(MACRO_BANK_GAP) / $m4_pitch) * $m4_pitch }]

# Keep the macro pins on M4 tracks by snapping y down to the track pitch
set north_y [expr { floor(($core_yhi - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch }]

foreach ram $rams {
  set name [$ram getName]
  if { ![regexp $::env(SLICE_RAM_PATTERN) $name -> set_index bank half] } {
    utl::error FLW 732 "Counter RAM $name does not match the set, bank and half pattern."
  }
  set column_offset [expr { $half == 0 ? $ram_width + $channel : 0 }]
  set y [expr { $north_y - $bank * ($ram_height + $bank_gap) }]
  if { $set_index == 0 } {
    set x [expr { $core_xlo + $column_offset }]
    set orientation MY
  } else {
    set x [expr { $core_xhi - $ram_width - $column_offset }]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $ram setPlacementStatus FIRM
  utl::info FLW 733 [format "RAM set %s bank %s half %s at (%.3f, %.3f) %s: %s" \
    [expr { $set_index ? "B" : "A" }] $bank $half $x $y $orientation $name]
}

# Place the pins on the south edge, counters in the west, records in the east
pins::place_south $::env(IO_PLACER_V) {
  cin  0.02 0.45 {cin_ready cin_valid cin_flush cin_count cin_data}
  test 0.45 0.55 {bist_start bist_busy bist_fail scan_in core_clk slice_rst_n scan_en
                  test_mode scan_out}
  rec  0.55 0.98 {rec_space rec_idle rec_valid rec_restart rec_zero_ref rec_eow_count rec_data}
}

# Cut rows around the macros and insert taps
# The halo covers the channel between the halves, so no short rows are left there.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Report and save
report_design_area
write_db $::env(LEVEL_DIR)/floorplan.odb
