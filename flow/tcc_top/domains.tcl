# Slices, FIFO macros and supplies of the top, found by query

namespace eval top {}

# Slice instances, west to east in the order of their index
proc top::slices { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(SLICE_MASTER) } {
      continue
    }
    if { ![regexp {([0-9]+)$} [$inst getName] -> index] } {
      utl::error FLW 800 "Slice [$inst getName] has no index in its name."
    }
    lappend found [list $index $inst]
  }
  if { [llength $found] != 4 } {
    utl::error FLW 801 "Expected 4 $::env(SLICE_MASTER) instances, found [llength $found]."
  }
  set slices {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend slices [lindex $entry 1]
  }
  return $slices
}

# The slice instance and pin that reach an input pin through at most
# depth cells, searched breadth first against the signal flow
proc top::source_slice_pin { iterm depth } {
  set frontier [list $iterm]
  set seen {}
  for { set level 0 } { $level <= $depth } { incr level } {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        if { [[$inst getMaster] getName] eq $::env(SLICE_MASTER) } {
          return [list $inst [[$driver getMTerm] getName]]
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && ![$input isClocked] } {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# FIFO macros of each slice, as a list of {low high} pairs in slice order.
# A macro belongs to the slice whose rec_data reaches its wdata_in[0]
# through the clamp and input register, and holds the low half when that
# bit is below 64.
proc top::fifo_macros { slices } {
  set pairs [lrepeat [llength $slices] {{} {}}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(FIFO_MASTER) } {
      continue
    }
    incr count
    set found [top::source_slice_pin [$inst findITerm {wdata_in[0]}] 6]
    if { $found eq "" || ![regexp {^rec_data\[([0-9]+)\]$} [lindex $found 1] -> bit] } {
      utl::error FLW 802 "FIFO macro [$inst getName] is not written from a slice's rec_data."
    }
    set slice [lsearch -exact $slices [lindex $found 0]]
    set half [expr { $bit < 64 ? 0 : 1 }]
    lset pairs $slice $half $inst
  }
  foreach pair $pairs slice $slices {
    if { [llength [lindex $pair 0]] != 1 || [llength [lindex $pair 1]] != 1 } {
      utl::error FLW 803 "Slice [$slice getName] does not have exactly one FIFO macro of each half."
    }
  }
  utl::info FLW 804 "Found $count $::env(FIFO_MASTER) macros, two for each slice."
  return $pairs
}

# Lowest and highest x (um) of the pin centres of an instance whose names match a pattern
proc top::pin_span { inst pattern } {
  set xs {}
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 805 "No pin of [$inst getName] matches $pattern."
  }
  return [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]]
}

# Count the supply pins of every instance and fail on any that is not on the
# net of its domain: the slices on VDD_SW and VSS, everything else on VDD and VSS
proc top::check_supplies { } {
  set block [ord::get_db_block]
  set counts [dict create VDD 0 VDD_SW 0 VSS 0]
  set open {}

  foreach inst [$block getInsts] {
    set switched [expr { [[$inst getMaster] getName] eq $::env(SLICE_MASTER) }]
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      if { $type eq "GROUND" } {
        set expected VSS
      } elseif { $switched } {
        set expected VDD_SW
      } else {
        set expected VDD
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ne $expected } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        dict incr counts $expected
      }
    }
  }

  foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || ![$net isSpecial] } {
      lappend open "net $net_name"
    }
  }

  utl::info FLW 806 [format "Supply: %d pins on VDD, %d on VDD_SW, %d on VSS, %d not connected." \
    [dict get $counts VDD] [dict get $counts VDD_SW] [dict get $counts VSS] [llength $open]]
  foreach name [lrange $open 0 19] {
    utl::warn FLW 807 "Supply pin not connected: $name"
  }
  if { [llength $open] > 0 } {
    utl::error FLW 808 "Supply: [llength $open] supply pins are not connected."
  }
  return $counts
}
