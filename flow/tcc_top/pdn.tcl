# Top power grid

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/tcc_top/domains.tcl
read_db $::env(LEVEL_DIR)/floorplan.odb
set block [ord::get_db_block]
set slices [top::slices]

# Connect the top's cells and FIFO macros to VDD and the slices to VDD_SW
set slice_names {}
foreach slice $slices {
  lappend slice_names [$slice getName]
}
set slice_pattern "^([join $slice_names |])\$"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern $slice_pattern -pin_pattern {^VDD_SW$} -power
global_connect

# Write the bump map and the M9 mesh of this die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set strip_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set centres {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend centres [format %.3f [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]]
}
set bump_toml $::env(LEVEL_DIR)/bumps.toml
set bump_tcl $::env(LEVEL_DIR)/bumps.tcl
puts [exec python3 $::env(REPO_DIR)/scripts/bump_map.py --die $die_width $die_height \
  --strip-top $strip_top --slice-centres {*}$centres --toml $bump_toml --tcl $bump_tcl]
source $bump_tcl

# Put the channels between the slices and the edges beside them in domains
# of their own, one region each, for the meshes on M8 and M9 there. The core
# domain keeps the strip and the slices, whose macro grids carry the meshes
# above them. Each channel box reaches CHANNEL_OVERLAP into the slices beside
# it, so that its M8 stripes overlap the slices' and join them.
set core [$block getCoreArea]
set band_ylo [$block micronsToDbu $strip_top]
set overlap $::env(CHANNEL_OVERLAP)
set edges [list [$core xMin]]
foreach slice $slices {
  set west [ord::dbu_to_microns [[$slice getBBox] xMin]]
  set east [ord::dbu_to_microns [[$slice getBBox] xMax]]
  lappend edges [$block micronsToDbu [expr { $west + $overlap }]]
  lappend edges [$block micronsToDbu [expr { $east - $overlap }]]
}
lappend edges [$core xMax]
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
set channel_domains {}
foreach { xlo xhi } $edges {
  set name PD_CHANNEL[llength $channel_domains]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $xlo $band_ylo $xhi [$core yMax]
  set_voltage_domain -name $name -region $name -power VDD_SW -ground VSS
  lappend channel_domains $name
}

# Add the M9 mesh stripes that fit a grid spanning xlo to xhi (um), and
# return how many. The mesh has one set of x positions over the whole die,
# with VSS on even and the grid's power net on odd indices, so the VSS
# stripes of the strip and of the slice band line up and can be joined, and
# every bump lands on stripes of its own net whatever its column. A stripe
# fits when a whole stripe width lies on either side of its centre, which is
# how pdngen checks an offset against the grid's width. pdngen moves a single
# stripe that stands next to one of another net, so the mesh goes in as
# pairs, and an odd count leaves out its last stripe.
proc add_m9_mesh { grid xlo xhi power } {
  global mesh_first mesh_pitch mesh_count mesh_width
  set first -1
  set last -1
  for { set index 0 } { $index < $mesh_count } { incr index } {
    set x [expr { $mesh_first + $index * $mesh_pitch }]
    if { $x - $mesh_width >= $xlo && $x + $mesh_width <= $xhi } {
      if { $first < 0 } {
        set first $index
      }
      set last $index
    }
  }
  if { $first < 0 } {
    return 0
  }
  set pairs [expr { ($last - $first + 1) / 2 }]
  if { $pairs == 0 } {
    return 0
  }
  set nets [expr { $first % 2 ? [list $power VSS] : [list VSS $power] }]
  set x [expr { $mesh_first + $first * $mesh_pitch }]
  add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch - $mesh_width }] \
    -pitch [expr { 2 * $mesh_pitch }] -offset [expr { $x - $xlo }] -number_of_straps $pairs -nets $nets
  return [expr { 2 * $pairs }]
}

# Build the strip's grid: rails on M1 and M2, straps on M5, meshes on M8 and M9
# M6 and M7 carry no straps here, only the landings of the M5 to M8 vias, so
# the M8 stripes can lie anywhere across the M5 straps. Each net's current
# runs along the strip to its bumps on M8 alone, so the M8 stripes stay below
# 0.5 um, where the minimum spacing applies, and cover nine tenths of the
# layer. Their via landings leave few M6 tracks across the strip, so the
# strip's horizontal wires route on M2 and M4.
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) \
  -nets {VDD VSS}
add_pdn_stripe -grid strip -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch [expr { 2 * ($::env(PDN_M8_WIDTH) + $::env(PDN_M8_SPACING)) }] -offset 2.0 -nets {VDD VSS}
set strip_stripes [add_m9_mesh strip $core_xlo $core_xhi VDD]
utl::info FLW 838 "Strip: $strip_stripes M9 mesh stripes."
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# Join the FIFO macros' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name fifos -macro -cells $::env(FIFO_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid fifos -layers {M4 M5}

# Find the gaps between the slices' M6 pin pairs
set pin_bars {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M6" } {
        lappend pin_bars [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set pin_bars [lsort -real -index 0 $pin_bars]
set gaps {}
foreach lower [lrange $pin_bars 0 end-1] upper [lrange $pin_bars 1 end] {
  set width [expr { [lindex $upper 0] - [lindex $lower 1] }]
  if { $width > 2.0 } {
    lappend gaps [list [lindex $lower 1] [lindex $upper 0]]
  }
}
if { [llength $gaps] < 2 } {
  utl::error FLW 831 "The slice's M6 supply pins leave no gaps for the M8 mesh."
}
set bar_pitch [expr { [lindex $gaps 1 0] - [lindex $gaps 0 0] }]

# Fill each gap with narrow M8 stripes, VSS and VDD_SW in turn
# Below 0.5 um the stripes need only the minimum spacing, where wider ones
# need 0.5 um or more, so narrow stripes put the most metal into a gap. Each
# pair repeats at the pitch of the pin pairs. The stripes keep clear of the
# M8 landings that the via stacks down to the pins leave over the bars.
set m8_width 0.48
set m8_spacing 0.06
set m8_margin 0.06
lassign [lindex $gaps 0] gap_lo gap_hi
set m8_stripes [expr { int(floor(($gap_hi - $gap_lo - 2 * $m8_margin + $m8_spacing) \
  / ($m8_width + $m8_spacing))) }]
set m8_pairs [expr { $m8_stripes / 2 }]
set m8_offsets {}
for { set pair 0 } { $pair < $m8_pairs } { incr pair } {
  lappend m8_offsets [expr { $gap_lo + $m8_margin + $m8_width / 2 + 2 * $pair * ($m8_width + $m8_spacing) }]
}
utl::info FLW 833 [format "Slice band: M6 pin pairs every %.3f um, %d M8 stripe pairs in each gap" \
  $bar_pitch $m8_pairs]
proc add_band_m8 { grid } {
  global m8_width m8_spacing bar_pitch m8_offsets
  foreach offset $m8_offsets {
    add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing $m8_spacing -pitch $bar_pitch \
      -offset $offset -nets {VSS VDD_SW}
  }
}

# Mesh the channels and edges in their own domains
set band_stripes 0
foreach domain $channel_domains { xlo xhi } $edges {
  define_pdn_grid -name $domain -voltage_domains $domain -pins M9
  add_band_m8 $domain
  incr band_stripes [add_m9_mesh $domain [ord::dbu_to_microns $xlo] [ord::dbu_to_microns $xhi] VDD_SW]
  add_pdn_connect -grid $domain -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)
}

# Give each slice its meshes and drop vias from the M9 stripes onto its M6
# supply pins. Offsets in a macro grid count from the slice's outline.
# The stacks keep to four cut columns, because no M7 strap crosses the pins
# and each stack's M7 landing stands alone. Across a whole M9 stripe it is
# 1.54 um wide, over the 0.64 um that M7 allows (M7.W.2), and four columns
# make it 0.63 um.
foreach slice $slices {
  set box [$slice getBBox]
  set grid [$slice getName]
  define_pdn_grid -name $grid -macro -instances $grid -voltage_domains CORE
  add_band_m8 $grid
  incr band_stripes [add_m9_mesh $grid [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box xMax]] VDD_SW]
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9) -max_columns 4
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)
}
utl::info FLW 834 "Slice band: $band_stripes M9 mesh stripes."

# Build the grids untrimmed. The slices' M8 stripes reach the M6 pins only
# through the M9 stripes, and pdngen's trimming would remove them.
# Keep the grid's via stacks from M5 to M8 to a few windows across each FIFO macro
# Over a macro only M5 to M7 carry signals, and the stacks' landings on M6
# block nearly every M6 track where they stand (a VDD and a VSS landing every
# 1.08 um along each strap pair), so the words that cross a macro have M6
# only between them. M6 and M7 are obstructed over each macro, except
# windows of FIFO_STACK_WINDOW um centred at the fractions FIFO_STACK_ROWS of
# its height, while the grid is built, so that pdngen puts stacks only in
# the windows. A window of 1.62 um holds one or two whole M8 stripes of each
# net (1.08 um pitch, 0.48 um wide), and vias that an obstruction cuts are
# left out. Without any stack over the macros their current ran 14 um along
# the M5 straps, and the early IR read 4.1 %. One band of 8.64 um across the
# middle (the tenth pass) left the words 19.4 um of M6 over each macro,
# currents up to 9.7 um of M5, VSS at 2.09 % in signoff and 17 violations on
# M6 at the band over u_fifo2; three windows at the quarter points leave
# about 23 um of M6 and runs of at most 3.5 um between stacks.
set fifo_obstructions {}
set window [$block micronsToDbu [expr { $::env(FIFO_STACK_WINDOW) / 2.0 }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(FIFO_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  set open_ylo [$box yMin]
  foreach fraction [lsort -real $::env(FIFO_STACK_ROWS)] {
    set centre [expr { [$box yMin] + round($fraction * ([$box yMax] - [$box yMin])) }]
    foreach layer_name {M6 M7} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      lappend fifo_obstructions [odb::dbObstruction_create $block $layer \
        [$box xMin] $open_ylo [$box xMax] [expr { $centre - $window }]]
    }
    set open_ylo [expr { $centre + $window }]
  }
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend fifo_obstructions [odb::dbObstruction_create $block $layer \
      [$box xMin] $open_ylo [$box xMax] [$box yMax]]
  }
}

# Keep the M5 straps off each FIFO macro's pin edge
# The straps ran past the pins every 2.7 um and left their wires no M5
# track to turn onto there. The straps stop FIFO_PIN_INSET um inside the
# pin edge and resume FIFO_PIN_ACCESS um outside it, over the macro's height
# and halo.
set inset [$block micronsToDbu $::env(FIFO_PIN_INSET)]
set access [$block micronsToDbu $::env(FIFO_PIN_ACCESS)]
set halo [$block micronsToDbu $::env(MACRO_HALO)]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(FIFO_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set xlo [expr { [$box xMin] - $access }]
    set xhi [expr { [$box xMin] + $inset }]
  } else {
    set xlo [expr { [$box xMax] - $inset }]
    set xhi [expr { [$box xMax] + $access }]
  }
  lappend fifo_obstructions [odb::dbObstruction_create $block $m5 \
    $xlo [expr { [$box yMin] - $halo }] $xhi [expr { [$box yMax] + $halo }]]
}

# Keep the strip's M5 straps out of the band between the last row and the
# slices. The slices' pins stand on M4 and M5 along their south edge, and the
# straps, which pdngen ran up to the slices' obstruction 0.1 um below that
# edge, left the wires from the pins no room to turn: after the fourth pass's
# detailed route, 694 of its 987 violations lay within 3 um of the slices'
# edge, most of them shorts and spacing to the straps' ends on M5. The
# straps now end STRAP_ROW_OVERHANG um above the last row.
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr { max($rows_top, [[$row getBBox] yMax]) }]
}
set slice_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SLICE_MASTER) } {
    set slice_bottom [expr { min($slice_bottom, [[$inst getBBox] yMin]) }]
  }
}
set band_bottom [expr { $rows_top + [$block micronsToDbu $::env(STRAP_ROW_OVERHANG)] }]
if { $band_bottom < $slice_bottom } {
  lappend fifo_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$core xMin] $band_bottom [$core xMax] $slice_bottom]
  utl::info FLW 846 [format "Strip: M5 straps end at %.3f um, %.3f um below the slices." \
    [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns [expr { $slice_bottom - $band_bottom }]]]
}
pdngen -skip_trim
foreach obstruction $fifo_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Bridge the gaps that pdngen leaves between grids
# pdngen keeps each grid's shapes apart from its neighbours', which would leave
# the slices' M8 meshes apart from the channels' and the strip's ground apart
# from the band's. Collinear stripes of one net on one layer whose ends stand
# at most max_gap (um) apart are joined by a piece of that stripe.
proc bridge_gaps { net_name layer_name area max_gap } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  lassign $area area_xlo area_ylo area_xhi area_yhi
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } {
        continue
      }
      if { [$box xMax] < $area_xlo || [$box xMin] > $area_xhi \
        || [$box yMax] < $area_ylo || [$box yMin] > $area_yhi } {
        continue
      }
      if { $vertical } {
        dict lappend lines "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      } else {
        dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  set limit [$block micronsToDbu $max_gap]
  set margin [$block micronsToDbu 0.5]
  set bridges 0
  dict for {line spans} $lines {
    lassign $line across_lo across_hi
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span start stop
      if { $start > $reach && $start - $reach <= $limit } {
        set swire [odb::dbSWire_create $net ROUTED]
        if { $vertical } {
          odb::dbSBox_create $swire $layer $across_lo [expr { $reach - $margin }] \
            $across_hi [expr { $start + $margin }] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr { $reach - $margin }] $across_lo \
            [expr { $start + $margin }] $across_hi STRIPE
        }
        incr bridges
      }
      set reach [expr { max($reach, $stop) }]
    }
  }
  return $bridges
}

set die_box [list 0 0 [$die xMax] [$die yMax]]
set band_box [list 0 [$block micronsToDbu $strip_top] [$die xMax] [$die yMax]]
set joins [bridge_gaps VSS M9 $die_box 8.0]
utl::info FLW 836 "Ground: $joins M9 bridges join the strip's VSS to the slice band's."
foreach net {VDD_SW VSS} {
  set joins [bridge_gaps $net M8 $band_box 25.0]
  utl::info FLW 845 "Slice band: $joins M8 bridges on $net between slices and channels."
}

# Keep the feed points that lie on an M9 stripe of their own net. The
# fourth pass's grid had no slice-band stripes at 180.72 and 183.36 um, next
# to the channel east of the first slice, where the bump map put feed points,
# and signoff stopped its drop analysis of VSS and VDD_SW there. A bump
# reaches only the stripes under it.
proc on_stripe { net_name x y } {
  set block [ord::get_db_block]
  set px [$block micronsToDbu $x]
  set py [$block micronsToDbu $y]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getName] eq "M9" && [$box xMin] <= $px && $px <= [$box xMax] \
             && [$box yMin] <= $py && $py <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}
set raw [split [read [open $bump_toml]] "\n"]
set kept_lines {}
set net_name ""
set dropped 0
foreach line $raw {
  if { [regexp {^(VDD|VDD_SW|VSS) = \[} $line - net_name] || ![regexp {^\s*\["M9"} $line] } {
    lappend kept_lines $line
    continue
  }
  set comment [expr { [string first # $line] >= 0 ? [string range $line [string first # $line] end] : "" }]
  set points {}
  foreach { - x y } [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    if { [on_stripe $net_name $x $y] } {
      lappend points "\[\"M9\", $x, $y\]"
    } else {
      incr dropped
    }
  }
  if { [llength $points] == 0 } {
    utl::warn FLW 847 "Bump $comment of $net_name lies on no M9 stripe of its net and is left out."
    continue
  }
  lappend kept_lines "  [join $points {, }],  $comment"
}
set kept_lines [linsert $kept_lines 1 "# feed points on no M9 stripe of their net left out by flow/tcc_top/pdn.tcl"]
set out [open $bump_toml w]
puts -nonewline $out [join $kept_lines "\n"]
close $out
utl::info FLW 848 "Bumps: $dropped feed points on no M9 stripe of their net left out."

# Compare the feed points with the committed list that sign-off reads
proc feed_points { path } {
  set lines {}
  foreach line [split [read [open $path]] "\n"] {
    if { ![string match #* $line] } {
      lappend lines $line
    }
  }
  return $lines
}
if { [feed_points $bump_toml] ne [feed_points $::env(REPO_DIR)/signoff/tcc_top_bumps.toml] } {
  utl::warn FLW 830 "Bump feed points of this die differ from signoff/tcc_top_bumps.toml.\
Copy $bump_toml there."
}

# Check every supply pin, and each net's grid (cells are not placed yet)
top::check_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(LEVEL_DIR)/pdn.odb
