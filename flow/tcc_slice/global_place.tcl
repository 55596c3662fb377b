# Slice global placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_db $::env(LEVEL_DIR)/pdn.odb
source $flow_dir/common/constraints.tcl
source $::env(FASTROUTE_TCL)

# Check the constraints before placement
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -multiple_clock -no_clock -loops -generated_clocks > $::env(LEVEL_DIR)/reports/check_setup.rpt

# Buffer the ports and drop the buffers that synthesis inserted
remove_buffers
buffer_ports

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -force_center_initial_place
estimate_parasitics -placement
reports::stage global_place

# The placer's resizer state does not follow later netlist edits, so the
# scan stitching and repairs run in a session of their own.
write_db $::env(LEVEL_DIR)/global_place.odb
