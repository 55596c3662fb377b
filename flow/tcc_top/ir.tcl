# Early static IR drop on the floorplan grid

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/tcc_top/domains.tcl
read_db $::env(LEVEL_DIR)/pdn.odb
source $flow_dir/common/constraints.tcl
set block [ord::get_db_block]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance $::env(IR_M8_RESISTANCE) -capacitance 1.0e-4
set_layer_rc -layer M9 -resistance $::env(IR_M9_RESISTANCE) -capacitance 1.0e-4

# Spread and legalize the cells by a quick placement, in this session only,
# so that their current enters the rails where the placer will put them
global_placement -density $::env(PLACE_DENSITY)
detailed_placement

# Estimate the top's logic power at the core clock from the synthesized netlist.
# The peak case streams incompressible counters, so every input toggles at random.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
set power [sta::design_power [sta::cmd_scene]]
set logic_watts [lindex $power 3]
set std_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    incr std_cells
  }
}
set watts_per_cell [expr { $logic_watts / $std_cells }]
utl::info FLW 840 [format "Power: top logic %.2f mW in %d cells at activity %.2f" \
  [expr { 1e3 * $logic_watts }] $std_cells $::env(IR_INPUT_ACTIVITY)]

# Put the plan's macro power on the FIFO macros
set fifo_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(FIFO_MASTER) } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { 1e-3 * $::env(IR_FIFO_MW) }]
    incr fifo_count
  }
}

# Load each slice with its counter RAMs and its logic, the latter at the
# top's power per cell over the slice's planned cell count
set slice_watts [expr { 1e-3 * $::env(IR_COUNTER_RAMS) * $::env(IR_COUNTER_RAM_MW) \
  + $watts_per_cell * $::env(IR_SLICE_CELLS) }]
foreach slice [top::slices] {
  set_pdnsim_inst_power -inst [$slice getName] -power $slice_watts
}
utl::info FLW 841 [format "Power: %d FIFO macros at %.1f mW, 4 slices at %.2f mW each" \
  $fifo_count $::env(IR_FIFO_MW) [expr { 1e3 * $slice_watts }]]

# Feed each net only at its bumps, each modeled as the points of its pad
# footprint on the M9 straps
proc write_sources { toml net path volts } {
  set found 0
  set channel [open $path w]
  foreach line [split [read [open $toml]] "\n"] {
    if { [regexp {^(\w+) = \[} $line -> name] } {
      set current $name
      continue
    }
    if { [info exists current] && $current eq $net } {
      foreach { all x y } [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
        puts $channel "$x,$y,$::env(IR_SOURCE_SIZE),$volts"
        incr found
      }
    }
  }
  close $channel
  return $found
}

# Solve each net and report its worst drop against the top's share
set report $::env(LEVEL_DIR)/reports/ir_floorplan.rpt
set channel [open $report w]
puts $channel "Static IR drop on the floorplan grid, written by flow/tcc_top/ir.tcl"
puts $channel [format "Top logic %.2f mW in %d cells spread by global placement, %d FIFO macros\
at %.1f mW, slices at %.2f mW each, supply %.2f V, top's share %.1f %%\n" [expr { 1e3 * $logic_watts }] \
  $std_cells $fifo_count $::env(IR_FIFO_MW) [expr { 1e3 * $slice_watts }] \
  $::env(SUPPLY) $::env(IR_TOP_SHARE_PCT)]
puts $channel [format "%-8s %8s %12s %12s %10s %14s" net sources "worst (mV)" "average (mV)" \
  "worst (%)" "at 1.25x (%)"]
set over {}
foreach net {VDD VDD_SW VSS} {
  set sources $::env(LEVEL_DIR)/ir_sources_$net.csv
  set volts [expr { $net eq "VSS" ? 0.0 : $::env(SUPPLY) }]
  set count [write_sources $::env(LEVEL_DIR)/bumps.toml $net $sources $volts]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(LEVEL_DIR)/reports/ir_floorplan_$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # Read the worst and average drop from the instance voltages
  set worst 0.0
  set sum 0.0
  set nodes 0
  set lines [lrange [split [read [open $voltages]] "\n"] 1 end]
  foreach line $lines {
    set fields [split $line ,]
    if { [llength $fields] < 6 } {
      continue
    }
    set drop [expr { abs([lindex $fields 5] - $volts) }]
    set worst [expr { max($worst, $drop) }]
    set sum [expr { $sum + $drop }]
    incr nodes
  }
  set percent [expr { 100.0 * $worst / $::env(SUPPLY) }]
  puts $channel [format "%-8s %8d %12.2f %12.2f %10.2f %14.2f" $net $count [expr { 1e3 * $worst }] \
    [expr { 1e3 * $sum / $nodes }] $percent [expr { 1.25 * $percent }]]
  utl::info FLW 842 [format "IR: %s worst drop %.2f mV (%.2f %%) at %d pins" $net \
    [expr { 1e3 * $worst }] $percent $nodes]
  if { $percent > $::env(IR_TOP_SHARE_PCT) } {
    lappend over $net
  }
}
close $channel
puts [read [open $report]]

if { [llength $over] > 0 } {
  utl::error FLW 843 "IR: drop on [join $over {, }] exceeds the top's share of\
$::env(IR_TOP_SHARE_PCT) % at peak power."
}
