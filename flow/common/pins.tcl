# Pin placement along the south edge

namespace eval pins {}

# Ports of one bus or scalar, lowest bit first
proc pins::ports { name } {
  set indexed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name eq $name } {
      lappend indexed [list -1 $bterm_name]
    } elseif { [regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base bit] && $base eq $name } {
      lappend indexed [list $bit $bterm_name]
    }
  }
  if { [llength $indexed] == 0 } {
    utl::error FLW 720 "No port matches $name."
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $indexed] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}

# Place the ports of each group evenly between two fractions of the die
# width, west to east in the order given, centred on tracks of the layer.
proc pins::place_south { layer_name groups } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_xlo [ord::dbu_to_microns [$die xMin]]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_ylo [ord::dbu_to_microns [$die yMin]]

  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track_grid [$block findTrackGrid $layer]
  set track_offset [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 0]]
  set track_pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 2]]
  set pin_width [ord::dbu_to_microns [$layer getWidth]]
  set pin_depth [expr { 4 * $track_pitch }]

  set placed 0
  foreach { group_name from to names } $groups {
    set ports {}
    foreach name $names {
      lappend ports {*}[pins::ports $name]
    }
    set x_from [expr { $die_xlo + $from * $die_width }]
    set x_to [expr { $die_xlo + $to * $die_width }]
    set tracks [expr { int(($x_to - $x_from) / $track_pitch) }]
    set step [expr { $tracks / [llength $ports] }]
    if { $step < 2 } {
      utl::error FLW 721 "Pin group $group_name needs [llength $ports] slots, has $tracks tracks."
    }
    set first_track [expr { int(ceil(($x_from - $track_offset) / $track_pitch)) \
      + ($tracks - $step * ([llength $ports] - 1)) / 2 }]

    set index 0
    foreach port $ports {
      set x [expr { $track_offset + ($first_track + $index * $step) * $track_pitch }]
      place_pin -pin_name $port -layer $layer_name -location [list $x $die_ylo] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary -placed_status
      incr index
    }
    utl::info FLW 722 [format "Pins: %-5s %3d ports, x %.2f to %.2f um, pitch %.3f um" \
      $group_name [llength $ports] $x_from $x_to [expr { $step * $track_pitch }]]
    incr placed [llength $ports]
  }

  set total 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" } {
      incr total
    }
  }
  if { $placed != $total } {
    utl::error FLW 723 "Pins: $placed of $total ports placed, every port must be in a group."
  }
}
