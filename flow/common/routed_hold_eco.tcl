# Hold ECO on the setup ECO's routed database: repair and placement
#
# The setup ECO of the seventeenth top build routed every net again from a
# new global route, clock nets too, since its source had left routing
# violations. That moved the clock leaves' arrivals: at the final stage
# hold read -11.9 ps at FF on 24 endpoints, mostly scan inputs of
# u_fifo1 and u_fifo2 between registers of two leaves (leaf 102's first
# pad read 46 ps at FF against 16 ps for its neighbour leaf 105), where
# the hold ECO had left +10.0 ps on the earlier wires.
#
# This stage takes the setup ECO's database with the register swaps that
# follow it, times it on the parasitics that the register stage extracted
# from the same wires, puts hold buffers on the endpoints under
# ROUTED_HOLD_ECO_MARGIN_PS (setup kept at ROUTED_HOLD_ECO_SETUP_MARGIN_PS),
# legalizes the new cells alone with one free site on each side, and takes
# the wires off only the nets whose pins changed and the nets of the new
# cells. The detailed route is a stage of its own (flow/common/eco_route.tcl),
# so that a stop of the router can be retried in a new session.
#
# Nets of the cells beside new ones keep their wires here, unlike in the
# hold ECO: each stop with DRT-1231 there was on a scan pin of an untouched
# register whose net the stage or the router had taken up, and in the
# seventeenth build the pin's cell had no new cell in its row within
# 0.27 um, so the rule did not prevent it.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/eco_procs.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(ROUTED_HOLD_ECO_SOURCE)
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SET_RC_TCL)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_ECO_MARGIN_PS)
set setup_margin $::env(ROUTED_HOLD_ECO_SETUP_MARGIN_PS)

# The swaps that follow the source database, each to a master of the same
# outline, as the final stage would apply them
proc level::swap_master { inst_name master_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 970 "Routed hold ECO: no instance $inst_name or master $master_name."
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    utl::error FLW 971 "Routed hold ECO: $inst_name is a [$old getName], whose outline $master_name does not share."
  }
  $inst swapMaster $master
}
source $::env(ROUTED_HOLD_ECO_SWAPS)

set spef $::env(ROUTED_HOLD_ECO_SPEF)
if { ![file readable $spef] } {
  utl::error FLW 972 "Routed hold ECO: missing parasitics $spef."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
reports::stage routed_hold_eco_input
# The worst hold endpoints at FF before the repair
report_checks -path_delay min -corner fast -group_path_count 60 -endpoint_path_count 1 \
  -format end > $report_dir/routed_hold_eco_input_hold.rpt

lassign [eco::snapshot $block] before pins_before
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
reports::stage routed_hold_eco_repaired

# Legalize the new and resized cells alone, each with one free site on
# either side so that it abuts no cell that keeps its wires
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 973 "Routed hold ECO: $moved cells that kept their master moved in legalization."
}
check_placement -verbose

# The nets whose pins changed and the nets of the new cells lose their wires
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
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [eco::routed_net $net] } {
      dict set nets [$net getName] $net
    }
  }
}
set clock_nets 0
foreach net [dict values $nets] {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_nets
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "Routed hold ECO: [llength $new_cells] cells new or resized; [dict size $nets] nets to route again, $clock_nets of them clock nets."
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/routed_hold_eco_congestion.rpt
global_connect
level::check_supplies

# The database with its guides; flow/common/eco_route.tcl routes it
write_db $::env(LEVEL_DIR)/routed_hold_eco_placed.odb
