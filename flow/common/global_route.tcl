# Global route, then timing repair on its parasitics
#
# The stage fails on any overflow: detailed routing starts only from a
# global route without it.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(LEVEL_DIR)/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
# A level may set its own capacity adjustment, a list of layer ranges and
# fractions, in place of the platform's 0.25 on every layer
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layers adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]

# A level that allows overflow (GRT_ALLOWED_OVERFLOW, in gcells) routes
# through it; the count is taken from the congestion report and the stage
# fails above it
set allowed_overflow [expr { [info exists ::env(GRT_ALLOWED_OVERFLOW)] ? $::env(GRT_ALLOWED_OVERFLOW) : 0 }]
set allow [expr { $allowed_overflow > 0 ? "-allow_congestion" : "" }]
set iterations [expr { [info exists ::env(GRT_CONGESTION_ITERATIONS)] ? $::env(GRT_CONGESTION_ITERATIONS) : 30 }]
proc overflow_gcells { report } {
  if { ![file exists $report] } {
    return 0
  }
  set total 0
  set in [open $report]
  while { [gets $in line] >= 0 } {
    if { [regexp {overflow:(\d+)} $line -> count] } {
      incr total $count
    }
  }
  close $in
  return $total
}

# A level may take the tree's non-default rules off its clock nets
# (GRT_CLOCK_NDR 0). With overflow left, the global router drops one net's
# rule at a time and routes again, about five minutes a round at the top.
if { [info exists ::env(GRT_CLOCK_NDR)] && !$::env(GRT_CLOCK_NDR) } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 864 "Global route: non-default rules taken off $cleared nets."
}

pin_access
if { $allowed_overflow > 0 } {
  global_route -congestion_iterations $iterations -verbose {*}$allow \
    -congestion_report_file $report_dir/global_route_congestion.rpt
  set overflow [overflow_gcells $report_dir/global_route_congestion.rpt]
  utl::info FLW 860 "Global route: overflow $overflow, allowed $allowed_overflow."
  if { $overflow > $allowed_overflow } {
    utl::error FLW 861 "Global route: overflow $overflow over the allowed $allowed_overflow."
  }
} else {
  global_route -congestion_iterations $iterations -verbose \
    -congestion_report_file $report_dir/global_route_congestion.rpt
}
estimate_parasitics -global_routing
reports::stage global_route

# Repair on global-route parasitics, then legalize and route the changed
# nets again
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$allow -congestion_report_file $report_dir/global_route_design_congestion.rpt

estimate_parasitics -global_routing
if { ![info exists ::env(GRT_REPAIR_SETUP)] || $::env(GRT_REPAIR_SETUP) } {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) -verbose
} else {
  utl::info FLW 862 "Global route: setup repair skipped by the level's settings."
}
if { ![info exists ::env(GRT_REPAIR_HOLD)] || $::env(GRT_REPAIR_HOLD) } {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
} else {
  utl::info FLW 863 "Global route: hold repair skipped by the level's settings."
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$allow -congestion_report_file $report_dir/global_route_timing_congestion.rpt
check_placement -verbose

global_connect
level::check_supplies
estimate_parasitics -global_routing
reports::stage global_route_repaired
write_guides $::env(LEVEL_DIR)/route.guide
write_db $::env(LEVEL_DIR)/grt.odb
