# Slice floorplan and scan targets

set repo_dir [file normalize [file dirname [info script]]/..]
source $repo_dir/flow/common/libraries.tcl

# Targets of the specification
set target_utilization 48.0
set target_aspect 1.4
set max_channel 12.0
set top_layer M6
set chain_count 4
set scan_enable scan_en
set pin_groups {
  cin  {cin_ready cin_valid cin_flush cin_count cin_data}
  test {bist_start bist_busy bist_fail scan_in core_clk slice_rst_n scan_en test_mode scan_out}
  rec  {rec_space rec_idle rec_valid rec_restart rec_zero_ref rec_eow_count rec_data}
}

set passed 0
set failed 0
proc result { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "check %-24s PASS  %s" $name $detail]
  } else {
    incr failed
    puts [format "check %-24s FAIL  %s" $name $detail]
  }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

set floorplan_db $::env(LEVEL_DIR)/floorplan.odb
set placed_db $::env(LEVEL_DIR)/placed.odb
foreach name {CHECK_FLOORPLAN CHECK_DATABASE} variable {floorplan_db placed_db} {
  if { [info exists ::env($name)] } {
    set $variable $::env($name)
  }
}
puts "Checking $floorplan_db and $placed_db"

# Flow settings against the targets
result setting_utilization [near $::env(CORE_UTILIZATION) $target_utilization 0.01] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $target_utilization"
result setting_aspect [near $::env(CORE_ASPECT_RATIO) $target_aspect 0.001] \
  "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO), target $target_aspect"
result setting_channel [expr { $::env(MACRO_CHANNEL) <= $max_channel }] \
  "MACRO_CHANNEL $::env(MACRO_CHANNEL) um, at most $max_channel"
result setting_top_layer [expr { $::env(MAX_ROUTING_LAYER) eq $top_layer }] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $top_layer"

# Starting utilization on the floorplan, taps left out as in the sizing
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set area 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE_WELLTAP" } {
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}
set core [$floorplan_block getCoreArea]
set utilization [expr { 100.0 * $area / ([microns [$core dx]] * [microns [$core dy]]) }]
result start_utilization [near $utilization $target_utilization 0.5] \
  [format "%.2f%% of the core at the floorplan, target %.1f%%" $utilization $target_utilization]

# Shape of the placed slice
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr { double([$die dx]) / [$die dy] }]
set core_aspect [expr { double([$core dx]) / [$core dy] }]
result die_shape [near $die_aspect $target_aspect 0.007] [format "die %.2f x %.2f um, %.3f:1" \
  [microns [$die dx]] [microns [$die dy]] $die_aspect]
result core_shape [near $core_aspect $target_aspect 0.007] [format "core %.2f x %.2f um, %.3f:1" \
  [microns [$core dx]] [microns [$core dy]] $core_aspect]

# Macro position and orientation by set
set macros {}
set misplaced {}
set core_xlo [$core xMin]
set core_xhi [$core xMax]
set core_yhi [$core yMax]
set m4_pitch [ord::microns_to_dbu 0.048]
# The floorplan leaves this gap between the banks, rounded to M4 tracks
set bank_gap [expr { [info exists ::env(MACRO_BANK_GAP)] ?
  round([ord::microns_to_dbu $::env(MACRO_BANK_GAP)] / double($m4_pitch)) * $m4_pitch : 0 }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if { ![regexp $::env(SLICE_RAM_PATTERN) $name -> set_index bank half] } {
    lappend misplaced "$name: no set in its name"
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]

  # Pins must face the centre: east for set A, west for set B
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
    }
  }
  set pins_east [expr { [tcl::mathfunc::min {*}$pin_x] > $centre_x }]
  set pins_west [expr { [tcl::mathfunc::max {*}$pin_x] < $centre_x }]
  set orientation [$inst getOrient]
  set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  if { $orientation ni {R0 MY} } {
    lappend misplaced "$name: orientation $orientation"
  }
  if { [$box yMax] > $core_yhi || $core_yhi - [$box yMax] - $bank * ([$box getDY] + $bank_gap) >= $m4_pitch } {
    lappend misplaced "$name: bank $bank not in its row below the north core edge"
  }
  if { $set_index == 0 } {
    set flush [expr { $half == 1 ? [$box xMin] == $core_xlo : [$box xMin] > $core_xlo }]
    if { !$pins_east || $centre_x > $die_centre || !$flush } {
      lappend misplaced "$name: set A must be west, pins east, outer half on the core edge"
    }
  } else {
    set flush [expr { $half == 1 ? [$box xMax] == $core_xhi : [$box xMax] < $core_xhi }]
    if { !$pins_west || $centre_x < $die_centre || !$flush } {
      lappend misplaced "$name: set B must be east, pins west, outer half on the core edge"
    }
  }
}
result macro_sets [expr { [llength $macros] == 8 && [llength $misplaced] == 0 }] \
  "[llength $macros] RAMs, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Channels between the RAMs of one set, and no cell inside a macro's halo
set widest 0.0
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach a $macros {
  set box_a [$a getBBox]
  regexp $::env(SLICE_RAM_PATTERN) [$a getName] -> set_a
  foreach b $macros {
    regexp $::env(SLICE_RAM_PATTERN) [$b getName] -> set_b
    if { $a eq $b || $set_a ne $set_b } {
      continue
    }
    set box_b [$b getBBox]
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
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if { [$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo \
      && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo } {
      lappend intruders [$inst getName]
      break
    }
  }
}
result macro_channels [expr { $widest <= $max_channel }] \
  [format "widest channel between RAMs of a set %.2f um, at most %.1f" $widest $max_channel]
result macro_halo [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells inside the $::env(MACRO_HALO) um halo [lrange $intruders 0 3]"

# Pins on the south edge in group order, buses ascending
set off_edge {}
set previous_x -1
set order_faults {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach { group names } $pin_groups {
  set group_xs {}
  foreach name $names {
    set bus_x {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if { $bterm_name ne $name && !([regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base bit] \
        && $base eq $name) } {
        continue
      }
      set box [$bterm getBBox]
      if { [$box yMin] != [$die yMin] } {
        lappend off_edge $bterm_name
      }
      set bit [expr { $bterm_name eq $name ? 0 : $bit }]
      lappend bus_x [list $bit [$box xMin]]
      lappend group_xs [$box xMin]
    }
    set sorted_bits [lsort -integer -index 0 $bus_x]
    if { $sorted_bits ne [lsort -integer -index 1 $bus_x] } {
      lappend order_faults "$name not in ascending bit order"
    }
  }
  if { [llength $group_xs] == 0 } {
    lappend order_faults "group $group has no pins"
    continue
  }
  if { [tcl::mathfunc::min {*}$group_xs] <= $previous_x } {
    lappend order_faults "group $group overlaps the group west of it"
  }
  set previous_x [tcl::mathfunc::max {*}$group_xs]
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
  if { [$bterm getSigType] eq "SIGNAL" } {
    incr signal_pins
  }
}
result pins_south [expr { [llength $off_edge] == 0 }] \
  "$signal_pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 3]"
result pin_order [expr { [llength $order_faults] == 0 }] \
  "groups cin, test, rec west to east: [expr { [llength $order_faults] ? $order_faults : "in order" }]"

# Nothing above the top routing layer
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via eq "NULL" } {
          set via [$wire getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        incr high_wires
      }
    }
  }
}
result top_layer [expr { [llength $high_pins] == 0 && $high_wires == 0 }] \
  "[llength $high_pins] pins and $high_wires supply shapes above $top_layer"

# Follow a net back through buffers to the port net that it copies
proc buffered_from { net } {
  global buffer_roots
  if { [dict exists $buffer_roots $net] } {
    return [dict get $buffer_roots $net]
  }
  set root $net
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set root [buffered_from [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  dict set buffer_roots $net $root
  return $root
}
set buffer_roots [dict create]

# Scan flop whose SI the net drives, directly or through buffers
proc next_scan_flop { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name] } {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set flop [next_scan_flop [[$inst findITerm Y] getNet]]
      if { $flop ne "NULL" } {
        return $flop
      }
    }
  }
  return "NULL"
}

# Scan chains from each scan_in to its scan_out
set enable_net [[$block findBTerm $scan_enable] getNet]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [string match DFFHQN* $master_name] } {
    lappend plain_flops [$inst getName]
  }
}
set chain_lengths {}
set chain_faults {}
set visited [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while { $net ne "NULL" && [buffered_from [$out_port getNet]] ne $net } {
    set next [next_scan_flop $net]
    if { $next eq "NULL" || [dict exists $visited $next] } {
      break
    }
    dict set visited $next 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if { $net eq "NULL" || [buffered_from [$out_port getNet]] ne $net } {
    lappend chain_faults "chain $chain breaks after $length flops"
  }
  lappend chain_lengths $length
}

set stray_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] || [string match ICG* $master_name] } {
    if { [buffered_from [[$inst findITerm SE] getNet]] ne $enable_net } {
      incr stray_enables
    }
  }
}
set chained [expr [join [concat 0 $chain_lengths] +]]
result scan_chains [expr { [llength $chain_faults] == 0 && $chained == [llength $scan_flops] }] \
  "$chain_count chains of $chain_lengths flops, $chained of [llength $scan_flops] scan flops [lrange $chain_faults 0 3]"
result scan_balance [expr { [llength $chain_lengths] == $chain_count \
  && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] <= 1 }] \
  "chain lengths $chain_lengths"
result scan_enable [expr { $stray_enables == 0 }] \
  "$stray_enables scan flops or clock gates with SE off $scan_enable"
result scan_flops_only [expr { [llength $plain_flops] == 0 }] \
  "[llength $plain_flops] DFFHQN flops left out of scan [lrange $plain_flops 0 3]"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
