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

# Fix the core reset synchronizer at the centre of the strip
# Its output resets the top's core_clk registers along the whole strip and
# gates cnt_ready at the centre pins. Placed by the placer next to its pin at
# the west end, its tree spanned the strip and missed setup by 152 ps on the
# global route's parasitics, and cnt_ready by 346 ps.
proc place_in_row { names x y } {
  set block [ord::get_db_block]
  set target_x [$block micronsToDbu $x]
  set target_y [$block micronsToDbu $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $target_x || [$box xMax] < $target_x + [$block micronsToDbu 5.0] } {
      continue
    }
    set row_y [lindex [$row getOrigin] 1]
    if { $best eq "" || abs($row_y - $target_y) < abs([lindex [$best getOrigin] 1] - $target_y) } {
      set best $row
    }
  }
  set site_width [[$best getSite] getWidth]
  set row_x [lindex [$best getOrigin] 0]
  set row_y [lindex [$best getOrigin] 1]
  set cursor [expr { $row_x + (($target_x - $row_x) / $site_width) * $site_width }]
  set blockers {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [[$inst getBBox] yMin] == $row_y } {
      lappend blockers [$inst getBBox]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 852 "No instance $name to place."
    }
    set width [[$inst getMaster] getWidth]
    set clear 0
    while { !$clear } {
      set clear 1
      foreach box $blockers {
        if { $cursor < [$box xMax] && $cursor + $width > [$box xMin] } {
          set cursor [expr { $row_x + (([$box xMax] - $row_x + $site_width - 1) / $site_width) * $site_width }]
          set clear 0
        }
      }
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    lappend blockers [$inst getBBox]
    utl::info FLW 853 [format "Placed %s at (%.3f, %.3f)." $name \
      [ord::dbu_to_microns $cursor] [ord::dbu_to_microns $row_y]]
    set cursor [expr { $cursor + $width }]
  }
}
set die_centre [expr { [ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 }]
place_in_row {u_core_reset/u_stage0 u_core_reset/u_stage1 u_core_reset/_3_ u_core_reset/_4_} \
  $die_centre $::env(RESET_SYNC_Y)

# Place globally, timing driven, against the slices' timing views
global_placement -timing_driven -density $::env(PLACE_DENSITY) -force_center_initial_place
estimate_parasitics -placement
reports::stage global_place

# Stitch the top's scan chains by clock branch and location, one clock a chain
# Bits 16 to 22 of the scan ports serve core_clk and bit 23 reg_clk. The
# flops that share a clock net (one clock gate's output, or the free
# register tree) follow each other in a chain, so that shift paths cross
# between the tree's branches only once a group: stitched by location
# alone, nearly every shift path stepped between two clock gates' subtrees
# up to 100 ps apart, and hold repair added 13,975 buffers. Groups larger
# than scan_max_group flops (the free register tree) are cut by x into pieces
# of that size. The groups follow each other by the x of their centre, each ordered
# as a U, and the sequence is cut into chains of equal length. A chain must
# not end on a synchronizer's first stage, whose input comes from the other
# clock, so such a flop trades places with the one before it.
set ::scan_max_group 200
proc clock_groups { flops } {
  set by_net {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set key [expr { $net eq "NULL" ? "" : [$net getName] }]
    dict lappend by_net $key $flop
  }
  set groups {}
  dict for {key members} $by_net {
    set by_x {}
    foreach flop $members {
      lappend by_x [list [lindex [$flop getLocation] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    set pieces [expr { ($count + $::scan_max_group - 1) / $::scan_max_group }]
    for { set piece 0 } { $piece < $pieces } { incr piece } {
      set part [lrange $by_x [expr { $piece * $count / $pieces }] \
        [expr { ($piece + 1) * $count / $pieces - 1 }]]
      set sum 0
      set group {}
      foreach entry $part {
        incr sum [lindex $entry 0]
        lappend group [lindex $entry 1]
      }
      lappend groups [list [expr { $sum / [llength $part] }] $group]
    }
  }
  return [lsort -integer -index 0 $groups]
}

proc stitch_chains { flops first_bit chain_count } {
  set band_height [[ord::get_db_block] micronsToDbu 5.4]
  set sequence {}
  set groups [clock_groups $flops]
  foreach group $groups {
    lappend sequence {*}[scan::order_u [lindex $group 1] $band_height]
  }
  utl::info FLW 851 "Scan: [llength $flops] flops in [llength $groups] clock groups from bit $first_bit."
  set total [llength $sequence]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set ordered [lrange $sequence [expr { $chain * $total / $chain_count }] \
      [expr { ($chain + 1) * $total / $chain_count - 1 }]]
    set last [expr { [llength $ordered] - 1 }]
    while { $last > 0 && [regexp {sync/stage0} [[lindex $ordered $last] getName]] } {
      set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
      incr last -1
    }

    set bit [expr { $first_bit + $chain }]
    set previous_net [scan::port_net "scan_in\[$bit\]"]
    set crossings 0
    set previous_clock ""
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      set clock [[$flop findITerm CLK] getNet]
      if { $previous_clock ne "" && $clock ne $previous_clock } {
        incr crossings
      }
      set previous_clock $clock
    }
    scan::drive_port "scan_out\[$bit\]" $previous_net
    utl::info FLW 850 "Scan: chain $bit has [llength $ordered] flops and steps between clock nets $crossings times."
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
