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

# Write the bump map of this die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set strip_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set bump_toml $::env(LEVEL_DIR)/bumps.toml
set bump_tcl $::env(LEVEL_DIR)/bumps.tcl
puts [exec python3 $::env(REPO_DIR)/scripts/bump_map.py --die $die_width $die_height \
  --strip-top $strip_top --toml $bump_toml --tcl $bump_tcl]
source $bump_tcl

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
Run scripts/bump_map.py --die $die_width $die_height --strip-top $strip_top."
}

# Put the channels between the slices and the edges beside them in domains
# of their own, one region each, for the meshes on M8 and M9 there. The core
# domain keeps the strip and the slices, whose macro grids carry the meshes
# above them. Each channel box reaches into the slices beside it, so that its
# stripes overlap the slices' and join them. Where a bump column's three
# straps cross a slice edge, the box reaches over all three, because a strap
# set must lie in one grid.
set core [$block getCoreArea]
set band_ylo [$block micronsToDbu $strip_top]
set group_half [expr { 6.4 + 1.5 * $bump_strap_width }]
set bump_columns {}
foreach site $bump_sites {
  lappend bump_columns [lindex $site 2]
}
proc reach_over_straps { edge overlap direction } {
  global bump_columns group_half
  set reach $overlap
  foreach x [lsort -real -unique $bump_columns] {
    set lo [expr { $x - $group_half }]
    set hi [expr { $x + $group_half }]
    if { $direction < 0 && $lo < $edge && $hi > $edge - $reach } {
      set reach [expr { max($reach, $edge - $lo + 0.5) }]
    }
    if { $direction > 0 && $hi > $edge && $lo < $edge + $reach } {
      set reach [expr { max($reach, $hi - $edge + 0.5) }]
    }
  }
  return $reach
}
set edges [list [$core xMin]]
foreach slice $slices {
  set west [ord::dbu_to_microns [[$slice getBBox] xMin]]
  set east [ord::dbu_to_microns [[$slice getBBox] xMax]]
  lappend edges [$block micronsToDbu [expr { $west + [reach_over_straps $west $::env(CHANNEL_OVERLAP) 1] }]]
  lappend edges [$block micronsToDbu [expr { $east - [reach_over_straps $east $::env(CHANNEL_OVERLAP) -1] }]]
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

# Fill the space between the bump columns with M9 mesh stripes
# Each bump column carries three straps of its bump's net, and the mesh
# stripes between columns have the strap width and alternate the band's power
# net and VSS. The VSS stripes stand at the same x in the strip and the slice
# band, so they can be joined across. Every mesh stripe is {x role gap}, with
# role power or ground and gap the index of the bump column to its west.
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set columns {}
foreach site $bump_sites {
  lappend columns [lindex $site 2]
}
set columns [lsort -real -unique $columns]
set bump_pitch [expr { [lindex $columns 1] - [lindex $columns 0] }]
set strap_pitch 6.4
set mesh_spacing $::env(PDN_M9_SPACING)
set mesh_pitch [expr { ceil(($bump_strap_width + $mesh_spacing) / 0.08 - 1e-6) * 0.08 }]
set group_half [expr { $strap_pitch + $bump_strap_width / 2 }]
set mesh {}
set gap 0
foreach column [concat [expr { [lindex $columns 0] - $bump_pitch }] $columns] {
  set first [expr { $column + $group_half + $mesh_spacing + $bump_strap_width / 2 }]
  set last [expr { $column + $bump_pitch - $group_half - $mesh_spacing - $bump_strap_width / 2 }]
  set count [expr { int(floor(($last - $first) / $mesh_pitch)) + 1 }]
  set start [expr { round(($first + $last - ($count - 1) * $mesh_pitch) / 2 / 0.08) * 0.08 }]
  for { set finger 0 } { $finger < $count } { incr finger } {
    set x [expr { $start + $finger * $mesh_pitch }]
    if { $x - $bump_strap_width >= $core_xlo && $x + $bump_strap_width <= $core_xhi } {
      lappend mesh [list $x [expr { $finger % 2 ? "ground" : "power" }] $gap]
    }
  }
  incr gap
}

# Find the net of each bump column in the strip and in the slice band
set strip_columns [dict create]
set band_columns [dict create]
foreach site $bump_sites {
  lassign $site name net x y
  if { $y < $strip_top } {
    dict set strip_columns $x $net
  } else {
    dict set band_columns $x $net
  }
}
utl::info FLW 837 [format "Mesh: %d bump columns, %d M9 mesh stripes between them" \
  [llength $columns] [llength $mesh]]

# A stripe fits a grid when a whole strap width lies on either side of its
# centre, which is how pdngen checks an offset against the grid's width
proc inside { x xlo xhi } {
  global bump_strap_width
  return [expr { $x - $bump_strap_width >= $xlo && $x + $bump_strap_width <= $xhi }]
}

# Add the M9 stripes that fit a grid spanning xlo to xhi (um), with power the
# grid's power net, and return how many straps and mesh stripes it took.
# pdngen moves a single stripe that stands next to one of another net, so the
# bump straps go in as one set of three and the mesh in pairs, and a mesh run
# with an odd count leaves out its last stripe.
proc add_m9_stripes { grid xlo xhi power bump_columns } {
  global bump_strap_width strap_pitch mesh_pitch mesh
  set straps 0
  dict for {x net} $bump_columns {
    set west [expr { $x - $strap_pitch }]
    if { [inside $west $xlo $xhi] && [inside [expr { $x + $strap_pitch }] $xlo $xhi] } {
      add_pdn_stripe -grid $grid -layer M9 -width $bump_strap_width \
        -pitch $strap_pitch -offset [expr { $west - $xlo }] -number_of_straps 3 -nets $net
      incr straps 3
    }
  }
  set runs [dict create]
  foreach stripe $mesh {
    lassign $stripe x role gap
    if { [inside $x $xlo $xhi] } {
      dict lappend runs $gap [list $x $role]
    }
  }
  set mesh_stripes 0
  dict for {gap run} $runs {
    set pairs [expr { [llength $run] / 2 }]
    if { $pairs == 0 } {
      continue
    }
    lassign [lindex $run 0] x role
    set nets [expr { $role eq "power" ? [list $power VSS] : [list VSS $power] }]
    add_pdn_stripe -grid $grid -layer M9 -width $bump_strap_width \
      -spacing [expr { $mesh_pitch - $bump_strap_width }] -pitch [expr { 2 * $mesh_pitch }] \
      -offset [expr { $x - $xlo }] -number_of_straps $pairs -nets $nets
    incr mesh_stripes [expr { 2 * $pairs }]
  }
  return [list $straps $mesh_stripes]
}

# Build the strip's grid: rails on M1 and M2, straps on M5, meshes on M8 and M9
# M6 and M7 carry no straps here, only the landings of the M5 to M8 vias, so
# the M8 stripes can lie anywhere across the M5 straps.
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid strip -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch [expr { 2 * ($::env(PDN_M8_WIDTH) + $::env(PDN_M8_SPACING)) }] -offset 2.0 -nets {VDD VSS}
lassign [add_m9_stripes strip $core_xlo $core_xhi VDD $strip_columns] straps mesh_stripes
utl::info FLW 838 "Strip: $straps bump straps and $mesh_stripes mesh stripes on M9."
if { $straps != 3 * [dict size $strip_columns] } {
  utl::error FLW 839 "A bump strap of the strip does not fit the core."
}
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# Join the FIFO macros' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name fifos -macro -cells $::env(FIFO_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid fifos -layers {M4 M5}

# Build the slice band's meshes on M8 and M9
# A VSS and a VDD_SW stripe on M8 lie in each gap between the slices' M6 pin
# pairs, so that the via stacks from the M9 straps down to the pins find no
# other net on M8.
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
    lappend gaps [list [expr { ([lindex $lower 1] + [lindex $upper 0]) / 2 }] $width]
  }
}
if { [llength $gaps] < 2 } {
  utl::error FLW 831 "The slice's M6 supply pins leave no gaps for the M8 mesh."
}
set m8_width $::env(PDN_BAND_M8_WIDTH)
set m8_spacing $::env(PDN_BAND_M8_SPACING)
if { [lindex $gaps 0 1] < 2 * $m8_width + $m8_spacing + 0.2 } {
  utl::error FLW 832 "The gaps between the slice's M6 pin pairs are too narrow for two M8 stripes."
}
set bar_pitch [expr { [lindex $gaps 1 0] - [lindex $gaps 0 0] }]
set band_m8_offset [expr { [lindex $gaps 0 0] - ($m8_width + $m8_spacing) / 2 }]
utl::info FLW 833 [format "Slice band: M6 pin pairs every %.3f um, M8 stripes from %.3f um" \
  $bar_pitch [expr { $strip_top + $band_m8_offset }]]

# Mesh the channels and edges in their own domains
set band_straps 0
set band_mesh 0
foreach domain $channel_domains { xlo xhi } $edges {
  define_pdn_grid -name $domain -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $domain -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $bar_pitch -offset $band_m8_offset -nets {VSS VDD_SW}
  lassign [add_m9_stripes $domain [ord::dbu_to_microns $xlo] [ord::dbu_to_microns $xhi] \
    VDD_SW $band_columns] straps mesh_stripes
  incr band_straps $straps
  incr band_mesh $mesh_stripes
  add_pdn_connect -grid $domain -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)
}

# Give each slice its meshes and drop vias from the M9 stripes onto its M6
# supply pins. Offsets in a macro grid count from the slice's outline.
foreach slice $slices {
  set box [$slice getBBox]
  set grid [$slice getName]
  define_pdn_grid -name $grid -macro -instances $grid -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $bar_pitch -offset $band_m8_offset -nets {VSS VDD_SW}
  lassign [add_m9_stripes $grid [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    VDD_SW $band_columns] straps mesh_stripes
  incr band_straps $straps
  incr band_mesh $mesh_stripes
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)
}
utl::info FLW 834 "Slice band: $band_straps bump straps and $band_mesh mesh stripes on M9."
if { $band_straps != 3 * [dict size $band_columns] } {
  utl::error FLW 835 "A bump column of the slice band straddles a slice edge."
}

# Build the grids untrimmed. The slices' M8 stripes reach the M6 pins only
# through the M9 straps, and pdngen's trimming would remove them.
pdngen -skip_trim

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

# Check every supply pin, and each net's grid (cells are not placed yet)
top::check_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(LEVEL_DIR)/pdn.odb
