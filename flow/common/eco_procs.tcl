# Procedures of an ECO on a routed database: what changed, legalization of
# the changed cells alone, and a detailed route of the nets that they touch
# with a retry on pins without access point (DRT-1231).
#
# The setup ECO (flow/common/setup_eco.tcl) uses them. The hold ECO
# (flow/common/hold_eco.tcl) still holds its own copies of the same steps,
# since an edit to it would start that stage again on a finished build.

namespace eval eco {}
namespace eval level {}

# Apply threshold-voltage swap scripts, each swap to a master of the same
# outline, so that no pin leaves its wires
proc eco::apply_swaps { stage scripts } {
  set ::eco::swap_stage $stage
  proc ::level::swap_master { inst_name master_name } {
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 986 "$::eco::swap_stage: no instance $inst_name or master $master_name."
    }
    set old [$inst getMaster]
    if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
      utl::error FLW 986 "$::eco::swap_stage: $inst_name is a [$old getName], whose outline $master_name does not share; the swap would move its pins off their wires."
    }
    $inst swapMaster $master
  }
  foreach script $scripts {
    source $script
  }
  utl::info FLW 885 "$stage: swaps of [llength $scripts] scripts applied."
}

proc eco::net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco::routed_net { net } {
  return [expr { [$net getSigType] in {SIGNAL CLOCK} }]
}

# Each instance's master and location, and each routed net's pins
proc eco::snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [eco::routed_net $net] } {
      dict set nets [$net getName] [eco::net_pins $net]
    }
  }
  return [list $insts $nets]
}

# Legalize with every cell that kept its master locked; returns the cells
# that are new, resized or moved
proc eco::legalize { block before } {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [lindex [dict get $before $name] 1] ne [$inst getLocation] &&
         [lsearch -exact $changed $inst] < 0 } {
      lappend changed $inst
    }
  }
  check_placement -verbose
  return $changed
}

# The nets whose pins changed, that touch a changed cell, or that touch a
# cell abutting one in its row (a neighbour's pins can lose their access)
proc eco::nets_to_route { block pins_before changed } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { ![eco::routed_net $net] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco::net_pins $net] } {
      dict set nets $name $net
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { $type ne "CORE" && ![string match CORE_* $type] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set gap [ord::microns_to_dbu 0.2]
  set touched $changed
  foreach inst $changed {
    set box [$inst getBBox]
    if { ![dict exists $rows [$box yMin]] } {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if { $x1 >= [$box xMin] - $gap && $x0 <= [$box xMax] + $gap } {
        lappend touched $other
      }
    }
  }
  foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [eco::routed_net $net] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco::find_pin_inst { block pin } {
  set cell [file dirname $pin]
  foreach name [list $cell [string map {\\ {}} $cell]] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  return NULL
}

# Detailed route with access points of every pin first; should the router
# still stop on a pin without access point, every net of the cells that it
# names loses its wires and the route starts again, at most four times
proc eco::route { block name log_file drc_report } {
  pin_access
  for { set attempt 1 } { 1 } { incr attempt } {
    set failed [catch {
      detailed_route -output_drc $drc_report -save_guide_updates -drc_report_iter_step 5 -verbose 1
    } message]
    if { !$failed } {
      break
    }
    set text $message
    if { [file readable $log_file] } {
      set channel [open $log_file]
      append text "\n" [read $channel]
      close $channel
    }
    set freed 0
    set cells {}
    foreach phrase [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]] {
      set inst [eco::find_pin_inst $block [lindex [split $phrase " "] 1]]
      if { $inst eq "NULL" } {
        utl::warn FLW 941 "$name: the router's pin in '$phrase' names no cell."
        continue
      }
      lappend cells [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [eco::routed_net $net] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    if { $attempt >= 5 || $freed == 0 } {
      utl::error FLW 942 "$name: detailed route stopped ($message) at attempt $attempt, $freed nets freed."
    }
    utl::warn FLW 943 "$name: detailed route stopped on pins without access point (cells $cells); $freed nets lose their wires, attempt [expr { $attempt + 1 }]."
  }
  return [detailed_route_num_drvs]
}
