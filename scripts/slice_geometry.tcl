# Slice geometry on the final database

set start_utilization 48.0
set target_aspect 1.4
set aspect_tolerance 0.007
set max_channel 12.0
set ram_count 8

set passed 0
set failed 0
proc result { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "check %-18s PASS  %s" $name $detail]
  } else {
    incr failed
    puts [format "check %-18s FAIL  %s" $name $detail]
  }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Open the database
if { ![info exists ::env(SLICE_GEOMETRY_DB)] } {
  puts "FAIL set SLICE_GEOMETRY_DB to the slice's final database"
  exit 1
}
set database $::env(SLICE_GEOMETRY_DB)
if { ![file readable $database] || [file size $database] == 0 } {
  puts "FAIL missing or empty database $database"
  exit 1
}
puts "Checking the slice geometry of $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sum cells and macros, leaving out fill, decap and taps
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isFiller] \
    && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# Report the utilization beside the floorplan's start. The plan sets no
# final figure, so only an overfull core fails.
result utilization [expr { $utilization > 0.0 && $utilization <= 100.0 }] \
  [format "cells %.1f um2 and macros %.1f um2 fill %.2f%% of the %.1f um2 core, start target %.1f%%" \
    $cell_area $macro_area $utilization $core_area $start_utilization]

# Check the outline, long edge horizontal
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr { $die_width / $die_height }]
result outline [expr { $die_width > $die_height && abs($aspect - $target_aspect) <= $aspect_tolerance }] \
  [format "die %.2f x %.2f um, %.3f:1, target %.1f:1" $die_width $die_height $aspect $target_aspect]

# Split the RAMs into the west and east sets by their centres
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set west_set {}
set east_set {}
foreach macro $macros {
  set box [$macro getBBox]
  if { ([$box xMin] + [$box xMax]) / 2 < $die_centre } {
    lappend west_set $macro
  } else {
    lappend east_set $macro
  }
}
result macro_count [expr { [llength $macros] == $ram_count && [llength $west_set] == [llength $east_set] }] \
  "[llength $macros] macros, [llength $west_set] west and [llength $east_set] east, target $ram_count in two equal sets"

# Measure the channels between neighbours of one set
set widest 0.0
foreach group [list $west_set $east_set] {
  foreach a $group {
    set box_a [$a getBBox]
    foreach b $group {
      set box_b [$b getBBox]
      if { $a eq $b } {
        continue
      }
      set overlap_y [expr { min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin]) }]
      set overlap_x [expr { min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin]) }]
      if { $overlap_y > 0 && [$box_b xMin] >= [$box_a xMax] } {
        set widest [expr { max($widest, [microns [expr { [$box_b xMin] - [$box_a xMax] }]]) }]
      }
      if { $overlap_x > 0 && [$box_b yMin] >= [$box_a yMax] } {
        set widest [expr { max($widest, [microns [expr { [$box_b yMin] - [$box_a yMax] }]]) }]
      }
    }
  }
}
result macro_channels [expr { [llength $macros] > 0 && $widest <= $max_channel }] \
  [format "widest channel between RAMs of a set %.2f um, at most %.1f" $widest $max_channel]

# Measure the gaps to the core edges that each set is placed flush with:
# the west set to the west and north edges, the east set to the east and north
set edge_gaps {}
if { [llength $west_set] > 0 && [llength $east_set] > 0 } {
  set west_gap [tcl::mathfunc::min {*}[lmap macro $west_set { expr { [[$macro getBBox] xMin] - [$core xMin] } }]]
  set east_gap [tcl::mathfunc::min {*}[lmap macro $east_set { expr { [$core xMax] - [[$macro getBBox] xMax] } }]]
  set north_gap [tcl::mathfunc::min {*}[lmap macro $macros { expr { [$core yMax] - [[$macro getBBox] yMax] } }]]
  foreach name {west east north} gap [list $west_gap $east_gap $north_gap] {
    lappend edge_gaps $name [microns $gap]
  }
}
set edges_ok [expr { [llength $edge_gaps] > 0 }]
foreach gap [dict values $edge_gaps] {
  if { $gap < 0 || $gap > $max_channel } {
    set edges_ok 0
  }
}
result macro_edges $edges_ok \
  "gap from the RAMs to the core edges (um): [expr { [llength $edge_gaps] ? $edge_gaps : {none} }], at most $max_channel"

# Check that every signal pin lies on the south edge
set signal_pins 0
set off_edge {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] != [$die yMin] } {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
set off_edge [lsort -unique $off_edge]
result pins_south [expr { $signal_pins > 0 && [llength $off_edge] == 0 }] \
  "$signal_pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 3]"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
