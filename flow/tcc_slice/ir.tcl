# Slice static IR drop

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
read_db $::env(LEVEL_DIR)/placed.odb
source $flow_dir/common/constraints.tcl
set block [ord::get_db_block]

# Build a clock tree in this session only, so that its buffers draw power
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
detailed_placement
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement

# Set the activity of the peak case, incompressible counters taken four nets
# a cycle while the slice sends a word every cycle. The figures are the mean
# toggles a cycle of each unit's register and logic outputs in a zero-delay
# simulation of the placed netlist over the slice bench's steady windows.
# Clock gates and the clock tree run at the clock's rate.
set unit_activity {
  u_input     {0.40 0.34}
  g_lane*     {0.29 0.28}
  u_crossbar  {0.20 0.20}
  u_assembler {0.16 0.21}
  u_store     {0.09 0.20}
  u_prefix    {0.17 0.22}
  u_runs      {0.03 0.29}
  u_ctrl      {0.17 0.24}
  *           {0.20 0.32}
}

# Scale the register and logic means by 1.3. Unit means lose the weighting
# of the busiest nets towards the largest loads, and the scaled table gives
# the power of the pin-by-pin run (20.1 mW of logic).
set calibration 1.3

# Apply them to the inputs and to each unit's outputs
set_power_activity -input -activity 0.5
foreach port {slice_rst_n bist_start test_mode scan_en scan_in* rec_space*} {
  set_power_activity -input_ports [get_ports $port] -activity 0.0
}
set groups [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { $master eq $::env(SLICE_RAM_MASTER) || [string match ICG* $master] } {
    continue
  }
  set name [get_full_name $cell]
  set unit [lindex [split $name /] 0]
  if { [string first / $name] < 0 } {
    set unit ""
  }
  set kind [expr { [regexp {^(SDF|DFF|DHL|DLL)} $master] ? 0 : 1 }]
  foreach { pattern figures } $unit_activity {
    if { [string match $pattern $unit] } {
      set activity [expr { $calibration * [lindex $figures $kind] }]
      dict lappend groups $activity {*}[get_pins -of_objects $cell -filter "direction == output"]
      break
    }
  }
}
dict for { activity pins } $groups {
  set_power_activity -pins $pins -activity $activity -duty 0.5
}
report_power

# Count the plan's power on the counter RAMs
set ram_watts 1.8e-3
set rams 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SLICE_RAM_MASTER) } {
    set_pdnsim_inst_power -inst [$inst getName] -power $ram_watts
    incr rams
  }
}
# Take the macros' Liberty power out of the design's total. The list holds
# internal, switching, leakage and total power of the design, then of its
# sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::cmd_scene]]
set logic_watts [expr { [lindex $power 3] - [lindex $power 19] }]
set total_watts [expr { $logic_watts + $rams * $ram_watts }]
utl::info FLW 770 [format "Power: logic %.2f mW with its trial clock tree, %d RAMs at %.1f mW, %.2f mW in all" \
  [expr { 1e3 * $logic_watts }] $rams [expr { 1e3 * $ram_watts }] [expr { 1e3 * $total_watts }]]

# Solve each net, fed over its M6 pins as sign-off feeds a block, and
# report its worst drop against the slice's share
set supply 0.63
set share_pct 0.4
set report $::env(LEVEL_DIR)/reports/ir.rpt
set channel [open $report w]
puts $channel "Static IR drop of the placed slice, written by flow/tcc_slice/ir.tcl"
puts $channel [format "Logic %.2f mW with a trial clock tree, %d RAMs at %.1f mW, %.2f mW in all,\
supply %.2f V, slice's share %.1f %%\n" [expr { 1e3 * $logic_watts }] $rams [expr { 1e3 * $ram_watts }] \
  [expr { 1e3 * $total_watts }] $supply $share_pct]
puts $channel [format "%-8s %12s %12s %10s %14s" net "worst (mV)" "average (mV)" "worst (%)" "at 1.25x (%)"]
set over {}
foreach net {VDD_SW VSS} {
  set volts [expr { $net eq "VSS" ? 0.0 : $supply }]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(LEVEL_DIR)/reports/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $voltages

  # Read the worst and average drop from the instance voltages
  set worst 0.0
  set sum 0.0
  set nodes 0
  foreach line [lrange [split [read [open $voltages]] "\n"] 1 end] {
    set fields [split $line ,]
    if { [llength $fields] < 6 } {
      continue
    }
    set drop [expr { abs([lindex $fields end] - $volts) }]
    set worst [expr { max($worst, $drop) }]
    set sum [expr { $sum + $drop }]
    incr nodes
  }
  set percent [expr { 100.0 * $worst / $supply }]
  puts $channel [format "%-8s %12.2f %12.2f %10.2f %14.2f" $net [expr { 1e3 * $worst }] \
    [expr { 1e3 * $sum / $nodes }] $percent [expr { 1.25 * $percent }]]
  utl::info FLW 771 [format "IR: %s worst drop %.2f mV (%.2f %%) at %d pins" $net \
    [expr { 1e3 * $worst }] $percent $nodes]
  if { $percent > $share_pct } {
    lappend over $net
  }
}
close $channel
puts [read [open $report]]

if { [llength $over] > 0 } {
  utl::error FLW 772 "IR: drop on [join $over {, }] exceeds the slice's share of $share_pct % at peak power."
}
