# Slice placement repair

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/reports.tcl
read_db $::env(LEVEL_DIR)/global_place.odb
source $flow_dir/common/constraints.tcl
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# Stitch four scan chains by location
scan::stitch_by_location 4 scan_in scan_out
estimate_parasitics -placement
scan::buffer_output_ports $::env(PORT_BUFFER_CELL)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
reports::stage resized

# Repair setup on placement parasitics, then legalize again
# Hold waits for the clock tree. Removing buffers for setup can leave slew
# violations behind, so the design rules are repaired once more.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect new cells to the supply and check every supply pin
global_connect
supply::check_connections $::env(SUPPLY_NETS)

estimate_parasitics -placement
reports::stage place
write_db $::env(LEVEL_DIR)/placed.odb
