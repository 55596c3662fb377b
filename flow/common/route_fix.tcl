# Route again the nets whose routed wires close a loop
#
# The hold ECO's database of the twelfth top pass held four nets whose
# wires do not join their pins: the final extraction warned RCX-0114
# ("does not start from an iterm or a bterm") on three of them, and
# signoff's LVS found them open, two of them also shorted to the inside of
# a filler cell, and gave them partial parasitics. The cause is not read
# yet. This stage takes the hold ECO's database, removes the wires of the
# nets named in ROUTE_FIX_NETS (the level's ECO settings) and routes them
# again on their guides.

set flow_dir [file normalize [file dirname [info script]]/..]
source $::env(FLOW_VARS)
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
if { [info exists ::env(ECO_SETTINGS)] && [file readable $::env(ECO_SETTINGS)] } {
  source $::env(ECO_SETTINGS)
}
read_db $::env(LEVEL_DIR)/hold_eco.odb
set block [ord::get_db_block]
set report_dir $::env(LEVEL_DIR)/reports
set freed 0
foreach name $::env(ROUTE_FIX_NETS) {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 918 "Route fix: no net $name (ROUTE_FIX_NETS)."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
utl::info FLW 919 "Route fix: $freed nets lose their wires."
detailed_route -output_drc $report_dir/route_fix_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 920 "Route fix detailed route: $violations violations left."
if { $violations > 0 } {
  utl::error FLW 921 "The route fix left $violations violations, see reports/route_fix_drc.rpt."
}
write_db $::env(LEVEL_DIR)/route_fix.odb
