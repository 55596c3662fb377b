# Detailed route from the global route's guides

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(LEVEL_DIR)/grt.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(LEVEL_DIR)/reports

# A level may stop the router's rounds early (DROUTE_END_ITER); the
# violations left are reported and the database is written
set end_iteration [expr { [info exists ::env(DROUTE_END_ITER)] ? [list -droute_end_iter $::env(DROUTE_END_ITER)] : {} }]
detailed_route {*}$end_iteration -output_drc $report_dir/detail_route_drc.rpt \
  -output_maze $::env(LEVEL_DIR)/logs/maze.log \
  -save_guide_updates -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
utl::info FLW 780 "Detailed route: $violations violations left."
write_db $::env(LEVEL_DIR)/routed.odb
if { $violations > 0 } {
  utl::warn FLW 781 "Detailed route left $violations violations, see reports/detail_route_drc.rpt."
}
