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

# Spread and legalize the cells by a quick placement, and build a clock tree,
# in this session only, so that the current enters the rails where the placer
# will put the cells and the tree's buffers draw their power
global_placement -density $::env(PLACE_DENSITY)
detailed_placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
detailed_placement
global_connect
estimate_parasitics -placement

# Set the activity of the top's busiest traffic, the counter stream at full
# rate into every queue with the output streaming. The figures are the mean
# toggles a cycle of each unit's register and logic outputs in a zero-delay
# simulation of the netlist over 3,000 cycles of the top bench's measured
# windows, which draw more than its peak phase because the output then
# throttles the stream. Clock gates and the clock tree run at the clock's rate.
set unit_activity {
  u_distributor {0.084 0.224}
  u_fifo*       {0.055 0.123}
  u_merge       {0.209 0.219}
  u_isolation   {0.21 0.21}
  u_reg_*       {0.0 0.0}
  u_regfile     {0.008 0.002}
  u_bist        {0.0 0.0}
  *             {0.0 0.22}
}

# Scale the register and logic means by 1.25. Unit means lose the weighting
# of the busiest nets towards the largest loads, and the scaled table gives
# the power of the pin-by-pin run (40.2 mW of logic).
set calibration 1.25

# Apply them to the inputs and to each unit's outputs
set_power_activity -input -activity 0.5
foreach port {reg_* scan_en scan_in* test_mode} {
  set_power_activity -input_ports [get_ports $port] -activity 0.0
}
set groups [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { $master in [list $::env(FIFO_MASTER) $::env(SLICE_MASTER)] || [string match ICG* $master] } {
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

# Take the macros' Liberty power out of the design's total. The list holds
# internal, switching, leakage and total power of the design, then of its
# sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::cmd_scene]]
set logic_watts [expr { [lindex $power 3] - [lindex $power 19] }]
utl::info FLW 840 [format "Power: top logic %.2f mW with its trial clock tree" [expr { 1e3 * $logic_watts }]]

# Put the plan's macro power on the FIFO macros
set fifo_watts 1.2e-3
set fifo_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(FIFO_MASTER) } {
    set_pdnsim_inst_power -inst [$inst getName] -power $fifo_watts
    incr fifo_count
  }
}

# Load each slice with its own peak estimate: the slice's logic at its
# steady-window activities with a trial clock tree (20.1 mW) and eight
# counter RAMs at 1.8 mW, rounded up to 36 mW
set slice_watts 36.0e-3
foreach slice [top::slices] {
  set_pdnsim_inst_power -inst [$slice getName] -power $slice_watts
}
utl::info FLW 841 [format "Power: %d FIFO macros at %.1f mW, 4 slices at %.1f mW each" \
  $fifo_count [expr { 1e3 * $fifo_watts }] [expr { 1e3 * $slice_watts }]]

# Feed each net only at its bumps, each modeled as the points of its pad
# footprint on the M9 stripes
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

# Write a PNG map of one net's drop at scale pixels a um. Each pixel takes
# the worst drop of the instances in it, a slice fills its outline, and the
# colour runs from blue (none) through green and yellow to red at limit (V).
# Pixels over the limit are white. Bump pads are outlined, in white for the
# net's own and grey for the others.
proc crc { data } {
  return [binary format I [zlib crc32 $data]]
}
proc write_png { path width height rows } {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set header [binary format IIccccc $width $height 8 2 0 0 0]
  set channel [open $path wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  foreach { type data } [list IHDR $header IDAT [zlib compress $raw 9] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [crc $type$data]
  }
  close $channel
}
proc colour { drop limit } {
  if { $drop > $limit } {
    return [binary format ccc -1 -1 -1]
  }
  set t [expr { max(0.0, $drop / $limit) }]
  set red [expr { int(255 * min(1.0, max(0.0, 2.0 * $t - 0.5))) }]
  set green [expr { int(255 * min(1.0, 2.0 * min($t, 1.0 - $t) + 0.25)) }]
  set blue [expr { int(255 * min(1.0, max(0.0, 1.0 - 2.0 * $t))) }]
  return [binary format ccc $red $green $blue]
}
proc draw_map { path net volts limit voltages bumps scale } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr { int(ceil([ord::dbu_to_microns [$die xMax]] * $scale)) }]
  set height [expr { int(ceil([ord::dbu_to_microns [$die yMax]] * $scale)) }]
  set worst [dict create]
  set boxes {}
  foreach line [lrange [split [read [open $voltages]] "\n"] 1 end] {
    set fields [split $line ,]
    if { [llength $fields] < 6 } {
      continue
    }
    set drop [expr { abs([lindex $fields end] - $volts) }]
    set inst [$block findInst [lindex $fields 0]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      lappend boxes [list [$inst getBBox] $drop]
      continue
    }
    set key "[expr { int([lindex $fields 3] * $scale) }] [expr { int([lindex $fields 4] * $scale) }]"
    if { ![dict exists $worst $key] || [dict get $worst $key] < $drop } {
      dict set worst $key $drop
    }
  }
  set background [binary format ccc 40 40 40]
  set grid [lrepeat $height [lrepeat $width $background]]
  foreach entry $boxes {
    lassign $entry box drop
    set pixel [colour $drop $limit]
    for { set y [expr { int([ord::dbu_to_microns [$box yMin]] * $scale) }] } \
      { $y < min($height, int([ord::dbu_to_microns [$box yMax]] * $scale)) } { incr y } {
      for { set x [expr { int([ord::dbu_to_microns [$box xMin]] * $scale) }] } \
        { $x < min($width, int([ord::dbu_to_microns [$box xMax]] * $scale)) } { incr x } {
        lset grid $y $x $pixel
      }
    }
  }
  dict for { key drop } $worst {
    lassign $key x y
    if { $x >= 0 && $x < $width && $y >= 0 && $y < $height } {
      lset grid $y $x [colour $drop $limit]
    }
  }
  foreach site $bumps {
    lassign $site name site_net bx by
    set shade [expr { $site_net eq $net ? -1 : 120 }]
    set pixel [binary format ccc $shade $shade $shade]
    set x0 [expr { int(($bx - 8.0) * $scale) }]
    set x1 [expr { int(($bx + 8.0) * $scale) }]
    set y0 [expr { int(($by - 8.0) * $scale) }]
    set y1 [expr { int(($by + 8.0) * $scale) }]
    for { set x $x0 } { $x <= $x1 } { incr x } {
      lset grid $y0 $x $pixel
      lset grid $y1 $x $pixel
    }
    for { set y $y0 } { $y <= $y1 } { incr y } {
      lset grid $y $x0 $pixel
      lset grid $y $x1 $pixel
    }
  }
  set rows {}
  for { set y [expr { $height - 1 }] } { $y >= 0 } { incr y -1 } {
    lappend rows [join [lindex $grid $y] ""]
  }
  write_png $path $width $height $rows
}

# Solve each net and report its worst drop against the top's share
source $::env(LEVEL_DIR)/bumps.tcl
set report $::env(LEVEL_DIR)/reports/ir_floorplan.rpt
set channel [open $report w]
puts $channel "Static IR drop on the floorplan grid, written by flow/tcc_top/ir.tcl"
puts $channel [format "Top logic %.2f mW with a trial clock tree, %d FIFO macros at %.1f mW,\
slices at %.1f mW each, supply %.2f V, top's share %.1f %%\n" [expr { 1e3 * $logic_watts }] \
  $fifo_count [expr { 1e3 * $fifo_watts }] [expr { 1e3 * $slice_watts }] \
  $::env(SUPPLY) $::env(IR_TOP_SHARE_PCT)]
puts $channel [format "%-8s %8s %12s %12s %10s %14s" net sources "worst (mV)" "average (mV)" \
  "worst (%)" "at 1.25x (%)"]
set over {}
set limit [expr { $::env(SUPPLY) * $::env(IR_TOP_SHARE_PCT) / 100.0 }]
foreach net {VDD VDD_SW VSS} {
  set sources $::env(LEVEL_DIR)/ir_sources_$net.csv
  set volts [expr { $net eq "VSS" ? 0.0 : $::env(SUPPLY) }]
  set count [write_sources $::env(LEVEL_DIR)/bumps.toml $net $sources $volts]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(LEVEL_DIR)/reports/ir_floorplan_$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  draw_map $::env(LEVEL_DIR)/reports/ir_floorplan_$net.png $net $volts $limit $voltages $bump_sites 1.0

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
