# Cell count of a synthesized netlist, by unit and by lane

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
suppress_message ORD 11
read_verilog $::env(LEVEL_DIR)/synth.v
link_design -hier $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Count cells, area, flops and clock gates of a list of instances
proc tally { insts } {
  set cells 0
  set area 0.0
  set flops 0
  set gates 0
  set macros 0
  foreach inst $insts {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
      continue
    }
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
    set name [$master getName]
    if { [string match DFF* $name] || [string match SDF* $name] } {
      incr flops
    } elseif { [string match ICG* $name] } {
      incr gates
    }
  }
  return [list $cells $area $flops $gates $macros]
}

proc row { label module figures } {
  lassign $figures cells area flops gates macros
  return [format "%-28s %-22s %8d %10.1f %7d %6d %6d" $label $module $cells $area $flops $gates $macros]
}

set report $::env(LEVEL_DIR)/reports/synth_cells.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Cells of $::env(DESIGN_NAME) after synthesis, written by flow/scripts/count_cells.tcl"
puts $channel "Standard cells only. Macros are counted apart. Area in um2.\n"
puts $channel [format "%-28s %-22s %8s %10s %7s %6s %6s" \
  instance module cells area flops gates macros]

# Whole level, its own logic, then each unit
set top [$block getTopModule]
set all [tally [$block getInsts]]
puts $channel [row $::env(DESIGN_NAME) "(whole level)" $all]
puts $channel [row "(own logic)" $::env(DESIGN_NAME) [tally [$top getInsts]]]

set lanes {}
foreach child [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [$top getChildren]] {
  set module [regsub {\$.*} [[$child getMaster] getName] ""]
  set name [string map {\\ ""} [$child getName]]
  set figures [tally [[$child getMaster] getLeafInsts]]
  puts $channel [row "  $name" $module $figures]
  if { $module eq "tcc_lane" } {
    lappend lanes [lindex $figures 0]
  }
}

# Lanes and the Vt mix
if { [llength $lanes] > 0 } {
  set total 0
  foreach count $lanes {
    incr total $count
  }
  puts $channel [format "\nLanes: %d, cells per lane %d to %d, %d in all" [llength $lanes] \
    [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] $total]
}
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr vt_count $vt
  }
}
set cells [lindex $all 0]
puts $channel [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr { 100.0 * [dict get $vt_count L] / $cells }] \
  [expr { 100.0 * [dict get $vt_count R] / $cells }] \
  [expr { 100.0 * [dict get $vt_count SL] / $cells }] $cells]
close $channel

puts [read [open $report]]
