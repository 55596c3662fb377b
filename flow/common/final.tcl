# Fill, the final database, netlist and DEF, then extraction and the final report

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
# The routed database, or the level's ECO of it (FINAL_SOURCE)
read_db [expr { [info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$::env(LEVEL_DIR)/routed.odb" }]
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]

# The threshold-voltage ECOs' swaps, each to a master of the same outline.
# FINAL_SWAPS names the scripts that apply to FINAL_SOURCE, by default the
# ECO on the routed database. A database that a later ECO wrote already
# holds the swaps that were applied before it: in the twelfth top pass the
# first ECO's swaps went onto the hold ECO's database again, took three
# buffers that its setup repair had sized up (BUFx12f, BUFx3) back to their
# old drive, and left the wires of four nets short of the new pins.
proc level::swap_master { inst_name master_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 884 "VT ECO: no instance $inst_name or master $master_name."
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    utl::error FLW 886 "VT ECO: $inst_name is a [$old getName], whose outline $master_name does not share; the swap would move its pins off their wires."
  }
  $inst swapMaster $master
}
set swap_scripts [expr { [info exists ::env(FINAL_SWAPS)] ? $::env(FINAL_SWAPS) : [list $::env(LEVEL_DIR)/vt_eco_swaps.tcl] }]
foreach swaps $swap_scripts {
  source $swaps
}
utl::info FLW 885 "VT ECO: swaps applied."

# Fill the rows' gaps, connect the fill's supply pins and count them all
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
level::check_supplies

# Write the database and the DEF before extraction, which drops the
# router's patches
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# Extract with the platform's rules; the one model serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/final.spef
foreach corner {slow fast} {
  file copy -force $::env(LEVEL_DIR)/final.spef $::env(LEVEL_DIR)/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/final.spef
}
reports::stage final
report_clock_skew >> $::env(LEVEL_DIR)/reports/final.rpt
