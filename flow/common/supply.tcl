# Supply pin connections

namespace eval supply {}

# Count the supply pins of every instance and fail on any that is not on
# the net of its kind. power_and_ground is {power_net ground_net}.
proc supply::check_connections { power_and_ground } {
  lassign $power_and_ground power_net ground_net
  set block [ord::get_db_block]
  set pins 0
  set open {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set expected [expr { $type eq "POWER" ? $power_net : $ground_net }]
      if { $net eq "NULL" || [$net getName] ne $expected } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
      lappend open "pin $net_name"
    }
  }

  utl::info FLW 740 "Supply: $pins supply pins of instances, [llength $open] not connected."
  foreach name [lrange $open 0 19] {
    utl::warn FLW 741 "Supply pin not connected: $name"
  }
  if { [llength $open] > 0 } {
    utl::error FLW 742 "Supply: [llength $open] supply pins are not connected."
  }
  return $pins
}
