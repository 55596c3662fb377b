# Hold ECO on the routed database
#
# Hold repair after the tree works on the tree's wire estimate, and the
# routed clock nets move some leaves by tens of ps, so scan-in paths between
# registers of neighbouring leaves miss hold on the routed wires. This stage
# takes the routed database with the threshold-voltage ECO's swaps, times it
# on the parasitics that the threshold-voltage stage extracted from the same
# wires, puts hold buffers on the endpoints under HOLD_ECO_MARGIN_PS at the
# fast corner (setup kept at the slow one), legalizes the new cells alone
# and routes only the nets whose pins changed.
#
# It extracts nothing itself: extraction drops the router's patches from
# the database in memory, and the detailed router then routed the whole
# slice again (the first ECO, flow/common/eco.tcl). A new buffer's nets have
# no extracted parasitics and are timed on the placement estimate.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
if { [info exists ::env(ECO_SETTINGS)] && [file readable $::env(ECO_SETTINGS)] } {
  source $::env(ECO_SETTINGS)
}
read_db $::env(LEVEL_DIR)/routed.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SET_RC_TCL)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN_PS)

# The swaps of the threshold-voltage ECO, as the final stage applies them
proc level::swap_master { inst_name master_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 906 "Hold ECO: no instance $inst_name or master $master_name."
  }
  $inst swapMaster $master
}
source $::env(LEVEL_DIR)/vt_eco_swaps.tcl

# The routed wires' parasitics, extracted by the threshold-voltage stage
set spef $::env(LEVEL_DIR)/vt_eco_input.spef
if { ![file readable $spef] } {
  utl::error FLW 907 "Hold ECO: missing parasitics $spef."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
reports::stage hold_eco_input

# Each instance's master and location, and each net's pins, before the edits
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc routed_net { net } {
  return [expr { [$net getSigType] in {SIGNAL CLOCK} }]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [routed_net $net] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Clock balance on the routed wires (flow/common/clock_balance.tcl): pads
# out of the chains ahead of late leaves, BUFx2 pads ahead of early ones
if { [info exists ::env(CLOCK_LATE_PS)] } {
  source $flow_dir/common/clock_balance.tcl
  if { [catch { clock_balance::run $::env(CLOCK_LATE_PS) $::env(CLOCK_EARLY_PS) $::env(CLOCK_PAD_PS) } message] } {
    utl::error FLW 913 "Clock balance failed: $message\n$::errorInfo"
  }
  reports::stage hold_eco_balanced
}

# Setup, then hold, on the same parasitics
if { [info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR) } {
  set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0 }]
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
  reports::stage hold_eco_setup
}

set setup_margin [expr { [info exists ::env(HOLD_ECO_SETUP_MARGIN_PS)] ? $::env(HOLD_ECO_SETUP_MARGIN_PS) : 0 }]
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
reports::stage hold_eco_repaired

# Cells that kept their master stay where they are, whatever their status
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
if { [info exists ::env(HOLD_ECO_NO_ROUTE)] && $::env(HOLD_ECO_NO_ROUTE) } {
  write_db $::env(LEVEL_DIR)/hold_eco_placed.odb
  utl::info FLW 912 "Hold ECO: stopped before routing (HOLD_ECO_NO_ROUTE)."
  exit
}

# The wires of every net whose pins changed, or that touches a new or moved
# cell, go and are routed again
set nets [dict create]
foreach net [$block getNets] {
  if { ![routed_net $net] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set nets $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [routed_net $net] } {
      dict set nets [$net getName] $net
    }
  }
}
# The nets of the cells that abut a new or moved cell in its row go too:
# the first routed trial stopped ten minutes into the detailed route with
# DRT-1231 ("does not have access point") on the scan-enable pins of two
# untouched flops beside new cells.
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set gap [ord::microns_to_dbu 0.2]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if { $other eq $inst || $x1 < [$box xMin] - $gap || $x0 > [$box xMax] + $gap } {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [routed_net $net] } {
        dict set nets [$net getName] $net
      }
    }
  }
}
# Pins that the detailed router found without access point in an earlier
# run of this stage (ECO settings, HOLD_ECO_FREE_PINS): their nets go too.
set free_pins [expr { [info exists ::env(HOLD_ECO_FREE_PINS)] ? $::env(HOLD_ECO_FREE_PINS) : {} }]
foreach pin $free_pins {
  set inst [$block findInst [file dirname $pin]]
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]] }]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 916 "Hold ECO: no pin $pin (HOLD_ECO_FREE_PINS)."
  }
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 908 "Hold ECO: [llength $changed] cells new, resized or moved, $neighbours cells beside them; [dict size $nets] nets to route again."
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/hold_eco_congestion.rpt

global_connect
level::check_supplies
set end_iteration [expr { [info exists ::env(DROUTE_END_ITER)] ? [list -droute_end_iter $::env(DROUTE_END_ITER)] : {} }]

# Should the router still stop on a pin without access point (DRT-1231),
# the nets of the cells that it names lose their wires as well and the
# route starts again, at most four times.
set log_file $::env(LEVEL_DIR)/logs/hold_eco.log

# Find a pin's cell by the name that the router prints, with or without
# the escapes in front of brackets
proc find_pin_inst { block pin } {
  set cell [file dirname $pin]
  foreach name [list $cell [string map {\\ {}} $cell]] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  return NULL
}

# Access points of every instance's pins first. In its incremental mode the
# router finds access only for the pins of the nets that it must route
# (6,732 pins here), and it stopped in its second round on pins of untouched
# nets that it had ripped up to clear violations.
pin_access
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch {
    detailed_route {*}$end_iteration -output_drc $report_dir/hold_eco_route_drc.rpt \
      -output_maze $::env(LEVEL_DIR)/logs/hold_eco_maze.log \
      -save_guide_updates -drc_report_iter_step 5 -verbose 1
  } message]
  if { !$failed } {
    break
  }
  # Take the pins from the error itself and from the log, which the
  # tool may not have flushed yet
  set text $message
  if { [file readable $log_file] } {
    set channel [open $log_file]
    append text "\n" [read $channel]
    close $channel
  }
  set named [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
  # Free every net of each named pin's cell, since its neighbours' new
  # wires may block any of its pins
  set freed 0
  set cells {}
  foreach phrase $named {
    set pin [lindex [split $phrase " "] 1]
    set inst [find_pin_inst $block $pin]
    if { $inst eq "NULL" } {
      utl::warn FLW 918 "Hold ECO: the router's pin $pin names no cell."
      continue
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [routed_net $net] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if { $attempt >= 5 } {
    utl::error FLW 914 "Hold ECO detailed route stopped ($message) $attempt times."
  }
  if { $freed == 0 } {
    # No named pin has a routed net left: every signal net then loses its
    # wires and is routed again on its guides
    foreach net [$block getNets] {
      if { [routed_net $net] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 917 "Hold ECO detailed route stopped ($message) on pins whose nets have no wires left; every net is routed again, attempt [expr { $attempt + 1 }]."
    continue
  }
  set pins $cells
  utl::warn FLW 915 "Hold ECO detailed route stopped on pins without access point (cells $pins); $freed nets lose their wires, attempt [expr { $attempt + 1 }]."
}
set violations [detailed_route_num_drvs]
utl::info FLW 909 "Hold ECO detailed route: $violations violations left."
write_db $::env(LEVEL_DIR)/hold_eco.odb
if { $violations > 0 } {
  utl::warn FLW 910 "The hold ECO's detailed route left $violations violations, see reports/hold_eco_route_drc.rpt."
}
