# Top floorplan

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/tcc_top/domains.tcl
suppress_message PPL 70

read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(DESIGN_NAME)
source $flow_dir/common/constraints.tcl
set block [ord::get_db_block]

# Swap flops for scan flops, chains are stitched after global placement
scan::replace_flops scan_en ""
scan::connect_clock_gates scan_en
scan::tie_scan_inputs

# Find the slices and their FIFO macros
set slices [top::slices]
set fifo_pairs [top::fifo_macros $slices]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set fifo_master [[lindex $fifo_pairs 0 0] getMaster]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]

# Size the die from the slice outline
# The four slices stand in a row along the north edge, with SLICE_CHANNEL
# between them and at least DIE_EDGE to the die edges. The strip below them
# takes at least STRIP_HEIGHT. Both sides are rounded up to whole um, and the
# spare width goes to the two edge margins.
set channel $::env(SLICE_CHANNEL)
set row_width [expr { 4 * $slice_width + 3 * $channel + 2 * $::env(DIE_EDGE) }]
set die_width [expr { ceil($row_width) }]
set die_height [expr { ceil($::env(STRIP_HEIGHT) + $slice_height) }]
set strip_top [expr { $die_height - $slice_height }]
set edge [expr { ($die_width - 4 * $slice_width - 3 * $channel) / 2 }]
utl::info FLW 810 [format "Die %.3f x %.3f um, slices %.3f x %.3f um, channels %.2f um,\
edges %.3f um, strip %.3f um" $die_width $die_height $slice_width $slice_height $channel $edge $strip_top]
if { $channel > 12.0 } {
  utl::error FLW 811 "Channels between slices must be at most 12 um."
}

# Let the core reach the die's north edge, where the slices stand
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] $die_height]
source $::env(MAKE_TRACKS)

# Keep rows only in the strip below the slices
set row_limit [$block micronsToDbu [expr { $strip_top - $::env(MACRO_HALO) }]]
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $row_limit } {
    odb::dbRow_destroy $row
    incr removed
  }
}
set rows [llength [$block getRows]]
utl::info FLW 812 "Rows: $rows in the strip, $removed removed under the slices."

# Place a macro with the lower left of its outline at x, y (um), then shift it
# so that its first signal pin on a routing layer sits on that layer's track,
# in x for vertical layers and in y for horizontal ones. The slices reach above
# the last row, where place_macro refuses them, so odb places every macro.
proc place_on_track { inst x y orientation } {
  set block [ord::get_db_block]
  $inst setOrient $orientation
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if { [$layer getDirection] eq "VERTICAL" } {
      lassign [$grid getGridPatternX 0] offset count pitch
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    } else {
      lassign [$grid getGridPatternY 0] offset count pitch
      set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set shift [ord::dbu_to_microns \
      [expr { round(double($centre - $offset) / $pitch) * $pitch + $offset - $centre }]]
    if { [$layer getDirection] eq "VERTICAL" } {
      set x [expr { $x + $shift }]
    } else {
      set y [expr { $y + $shift }]
    }
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    break
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.001 \
    || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.001 } {
    utl::error FLW 822 "[$inst getName] did not land at ($x, $y)."
  }
  return [list $x $y]
}

# Place the slices along the north edge
# Their pins are all on the south edge. The slices west of the centre keep
# their orientation and the eastern ones are mirrored (MY), so that each
# slice's record pins face the merge at the centre of the strip.
set index 0
foreach slice $slices {
  set x [expr { $edge + $index * ($slice_width + $channel) }]
  set orientation [expr { $index < 2 ? "R0" : "MY" }]
  lassign [place_on_track $slice $x $strip_top $orientation] x y
  utl::info FLW 813 [format "Slice %d at (%.3f, %.3f) %s: %s" $index $x $y $orientation [$slice getName]]
  incr index
}

# Place each slice's FIFO below its record pins
# The two macros of a FIFO stand side by side with their pins facing the
# merge, mirrored (MY) west of the centre and unmirrored east of it, with a
# channel between them for the pins of the macro further from the merge.
# With the pins facing out, the read words of one macro of each pair at the
# centre crossed both macros on M6 to the merge, and global routing
# overflowed over them. Their tops keep a clearance below the slice for the
# clamps and the input register, which sit between the record pins and the
# macros.
#
# Each pair then moves by less than half the strip's M5 strap pitch, so that
# three of the grid's strap pairs cross each macro clear of the strap keepout
# at its pin edge (pdn.tcl). The macros' supply current reaches the M8 mesh
# only through these straps, and at the tenth pass's places two macros had
# two strap pairs; they held the worst VSS drop in the early IR check
# (12.87 and 12.73 mV, against at most 12.58 mV on the others).
proc fifo_strap_pairs { xlo orientation } {
  global fifo_width
  set pitch $::env(PDN_M5_PITCH)
  set half_width [expr { $::env(PDN_M5_WIDTH) / 2.0 }]
  set step [expr { $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) }]
  # pdngen centres the first VDD strap at the offset from the core's edge
  set first [expr { $::env(CORE_MARGIN) + $::env(PDN_M5_OFFSET) }]
  set xhi [expr { $xlo + $fifo_width }]
  if { $orientation eq "R0" } {
    set keep_lo [expr { $xlo - $::env(FIFO_PIN_ACCESS) }]
    set keep_hi [expr { $xlo + $::env(FIFO_PIN_INSET) }]
  } else {
    set keep_lo [expr { $xhi - $::env(FIFO_PIN_INSET) }]
    set keep_hi [expr { $xhi + $::env(FIFO_PIN_ACCESS) }]
  }
  set count 0
  for { set k [expr { int(floor(($xlo - $first) / $pitch)) }] } \
      { $first + $k * $pitch - $half_width < $xhi } { incr k } {
    set lo [expr { $first + $k * $pitch - $half_width }]
    set hi [expr { $first + $k * $pitch + $step + $half_width }]
    # a margin of half a strap on every side
    set lo [expr { $lo - $half_width }]
    set hi [expr { $hi + $half_width }]
    if { $lo >= $xlo && $hi <= $xhi && ($hi <= $keep_lo || $lo >= $keep_hi) } {
      incr count
    }
  }
  return $count
}
proc fifo_pair_shift { x orientation } {
  global fifo_width
  set spacing [expr { $fifo_width + $::env(FIFO_CHANNEL) }]
  set best_shift 0.0
  set best_count -1
  set step 0.054
  set limit [expr { $::env(PDN_M5_PITCH) / 2.0 }]
  for { set index 0 } { $index * $step < $limit } { incr index } {
    foreach shift [list [expr { $index * $step }] [expr { -$index * $step }]] {
      set count [expr { min([fifo_strap_pairs [expr { $x + $shift }] $orientation], \
        [fifo_strap_pairs [expr { $x + $shift + $spacing }] $orientation]) }]
      if { $count > $best_count } {
        set best_count $count
        set best_shift $shift
      }
    }
    if { $best_count >= 3 } {
      break
    }
  }
  return [list $best_shift $best_count]
}
set clearance $::env(FIFO_CLEARANCE)
foreach slice $slices pair $fifo_pairs {
  lassign [top::pin_span $slice rec_data*] rec_xlo rec_xhi
  set pair_width [expr { 2 * $fifo_width + $::env(FIFO_CHANNEL) }]
  set x [expr { ($rec_xlo + $rec_xhi - $pair_width) / 2 }]
  set y [expr { $strip_top - $clearance - $fifo_height }]
  set orientation [expr { $x < $die_width / 2 ? "MY" : "R0" }]
  lassign [fifo_pair_shift $x $orientation] shift straps
  set x [expr { $x + $shift }]
  utl::info FLW 911 [format "FIFO of %s moved %.3f um: %d M5 strap pairs over each macro" \
    [$slice getName] $shift $straps]
  foreach macro $pair {
    lassign [place_on_track $macro $x $y $orientation] x_snapped y_snapped
    utl::info FLW 814 [format "FIFO of %s at (%.3f, %.3f) %s: %s" [$slice getName] \
      $x_snapped $y_snapped $orientation [$macro getName]]
    set x [expr { $x + $fifo_width + $::env(FIFO_CHANNEL) }]
  }
}

# Give each tie cell one load, next to the macro pins that it holds
repair_tie_fanout [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Keep the top's M1 to M6 off the slices
# The slice's LEF obstructs M1 to M6 over its core only, so its margins are
# blocked here. The south margin holds the pins and stays open.
set blocked 0
foreach slice $slices {
  set outline [$slice getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set obstructed {}
    foreach box [[$slice getMaster] getObstructions] {
      if { [$box getTechLayer] eq $layer } {
        lappend obstructed $box
      }
    }
    if { [llength $obstructed] != 1 } {
      utl::error FLW 815 "Slice LEF must obstruct $layer_name with one rectangle."
    }
    set local [lindex $obstructed 0]
    if { [$slice getOrient] eq "R0" } {
      set obs_xlo [expr { [$outline xMin] + [$local xMin] }]
      set obs_xhi [expr { [$outline xMin] + [$local xMax] }]
    } elseif { [$slice getOrient] eq "MY" } {
      set obs_xlo [expr { [$outline xMax] - [$local xMax] }]
      set obs_xhi [expr { [$outline xMax] - [$local xMin] }]
    } else {
      utl::error FLW 821 "Slice [$slice getName] is neither R0 nor MY."
    }
    set obs_ylo [expr { [$outline yMin] + [$local yMin] }]
    set obs_yhi [expr { [$outline yMin] + [$local yMax] }]
    set bands [list \
      [list [$outline xMin] $obs_ylo $obs_xlo [$outline yMax]] \
      [list $obs_xhi $obs_ylo [$outline xMax] [$outline yMax]] \
      [list $obs_xlo $obs_yhi $obs_xhi [$outline yMax]]]
    foreach band $bands {
      lassign $band xlo ylo xhi yhi
      if { $xhi > $xlo && $yhi > $ylo } {
        odb::dbObstruction_create $block $layer $xlo $ylo $xhi $yhi
        incr blocked
      }
    }
  }
}
utl::info FLW 816 "Routing: $blocked blockages on M1 to M6 over the slice margins."

# Place a group of ports evenly between from and to (um) along the south or
# west edge, lowest bit first, on the tracks of the layer
proc place_edge_pins { layer_name edge from to names } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge eq "south" } {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set ports {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base high low] } {
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports {*}[pins::ports $name]
    }
  }
  set first_track [expr { int(ceil(([$block micronsToDbu $from] - $offset) / double($pitch))) }]
  set last_track [expr { int(floor(([$block micronsToDbu $to] - $offset) / double($pitch))) }]
  set step [expr { ($last_track - $first_track) / [llength $ports] }]
  if { $step < 2 } {
    utl::error FLW 817 "[llength $ports] pins need more than [expr { $to - $from }] um on $layer_name."
  }
  set track [expr { $first_track + ($last_track - $first_track - $step * ([llength $ports] - 1)) / 2 }]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth [expr { 4 * [ord::dbu_to_microns $pitch] }]
  foreach port $ports {
    set position [ord::dbu_to_microns [expr { $offset + $track * $pitch }]]
    if { $edge eq "south" } {
      place_pin -pin_name $port -layer $layer_name -location [list $position 0] \
        -pin_size [list $width $depth] -force_to_die_boundary -placed_status
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list 0 $position] \
        -pin_size [list $depth $width] -force_to_die_boundary -placed_status
    }
    incr track $step
  }
  utl::info FLW 818 [format "Pins: %3d on the %s edge from %.2f to %.2f um, pitch %.3f um: %s" \
    [llength $ports] $edge $from $to [ord::dbu_to_microns [expr { $step * $pitch }]] $names]
  return [llength $ports]
}

# Place the south pins in the neighbours' order, each slice's counter bits
# under that slice and the handshakes and packed output at the centre
set centre [expr { $die_width / 2 }]
set centre_half $::env(CENTRE_PIN_HALF_WIDTH)
set spans {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set placed 0
incr placed [place_edge_pins $::env(IO_PLACER_V) south {*}[lindex $spans 0] {cnt_data[127:0]}]
incr placed [place_edge_pins $::env(IO_PLACER_V) south \
  [lindex $spans 1 0] [expr { $centre - $centre_half }] {cnt_data[255:128]}]
incr placed [place_edge_pins $::env(IO_PLACER_V) south \
  [expr { $centre - $centre_half }] [expr { $centre + $centre_half }] \
  {cnt_valid cnt_ready pk_valid pk_ready pk_keep pk_slice pk_header pk_data}]
incr placed [place_edge_pins $::env(IO_PLACER_V) south \
  [expr { $centre + $centre_half }] [lindex $spans 2 1] {cnt_data[383:256]}]
incr placed [place_edge_pins $::env(IO_PLACER_V) south {*}[lindex $spans 3] {cnt_data[511:384]}]

# Place the register port, clocks, resets and test pins on the west edge of the strip
incr placed [place_edge_pins $::env(IO_PLACER_H) west $margin [expr { $strip_top - $margin }] \
  {scan_in scan_out scan_en test_mode core_rst_n core_clk reg_clk reg_rst_n
   reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}]

# Check that every port has a place
set total 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" } {
    incr total
  }
}
if { $placed != $total } {
  utl::error FLW 819 "Pins: $placed of $total ports placed, every port must be in a group."
}

# Cut rows around the FIFO macros and insert taps
# Each macro's 208 signal pins stand on M4 at a 0.096 um pitch along one
# side, and their wires turn onto M3 and M5 within a few um of it. Rows
# there brought rails, cells and the grid's M2 to M5 stacks into that room,
# and the detailed router left most of its violations at the pin edges.
# Rows stop FIFO_PIN_ACCESS um from both sides of each macro, so the
# channel of each pair holds no cells.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FIFO_PIN_ACCESS) \
  -halo_width_y $::env(MACRO_HALO)

# Report the strip's use
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
utl::info FLW 820 [format "Strip: cells %.1f um2 in %.1f um2 of rows, %.1f%% used" \
  $cell_area $row_area [expr { 100.0 * $cell_area / $row_area }]]

write_db $::env(LEVEL_DIR)/floorplan.odb
