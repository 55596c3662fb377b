# ECO on the routed database: slew, setup and hold repair on extracted
# parasitics, buffers on output ports that a flop drives directly, then
# legalization of the new and resized cells alone and detailed routing
# of the nets whose pins changed or moved

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(LEVEL_DIR)/routed.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
# The fanout bound comes from the flow constraints of each level.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]

# Parasitics of the routed wires, one model for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/eco_input.spef
}
reports::stage eco_input

# Each instance's master and location, and each net's pins, before the edits
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Output ports driven by a cell other than a buffer get one
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    set name [$bterm getName]
    regsub -all {[\[\]]} $name _ safe
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name eco_port_buf_$safe -net_name eco_port_net_$safe
    incr port_buffers
  }
}
utl::info FLW 790 "ECO: $port_buffers output ports buffered."

repair_design -slew_margin 10 -verbose
# Extracted slack here equalled signoff's on the slice (-9.3 ps); 5 ps of margin
# covers the new wires' parasitics, which repair sees only as estimates.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# Cells that kept their master and place stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 1] ne [$inst getLocation] &&
       [lsearch -exact $changed $inst] < 0 } {
    lappend changed $inst
  }
}
check_placement -verbose

# The wires of every net that touches a new, resized or moved cell, or
# whose pins changed, go
set nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set nets $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 791 "ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets to route again."
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

global_connect
level::check_supplies
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -output_maze $::env(LEVEL_DIR)/logs/eco_maze.log \
  -save_guide_updates -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 792 "ECO detailed route: $violations violations left."
write_db $::env(LEVEL_DIR)/eco.odb
if { $violations > 0 } {
  utl::warn FLW 793 "The ECO's detailed route left $violations violations, see reports/eco_route_drc.rpt."
}
