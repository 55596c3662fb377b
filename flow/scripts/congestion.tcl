# Global-route congestion of a placed level

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
read_db $::env(LEVEL_DIR)/placed.odb
source $::env(FASTROUTE_TCL)

# Route globally on the level's layers and keep going through overflow
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/reports/congestion.rpt
