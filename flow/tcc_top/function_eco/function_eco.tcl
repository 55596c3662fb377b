# Function ECO on the routed hold ECO's database: the register port of af893aa
#
# The top's eighteenth build was laid out from the register port before
# af893aa. This stage puts that commit's change into the build's routed
# database (FUNCTION_ECO_SOURCE, with the swaps FUNCTION_ECO_SWAPS that the
# final stage would apply to it), so that the layout is that of the RTL:
#
#   ready_seen     a scan flop on reg_clk that takes ready_sync, and an
#                  inverter behind its QN (the kit's scan flop has QN
#                  alone); the returned view's first flop
#                  (u_ready_echo_sync/stage0) takes ready_seen in place of
#                  ready_sync
#   settle_count   six scan flops on core_clk, whose next state, and the
#                  ready flag's new next state, come from the patch
#                  (FUNCTION_ECO_PATCH: flow/tcc_top/function_eco/patch.v,
#                  mapped to cells by patch.tcl); the ready flag's old next
#                  state becomes the patch's input core_ready_held
#
# Each new flop takes the clock leaf and scan enable of its neighbour in
# the chain: ready_seen follows u_ready_sync/data_out in the reg_clk chain,
# and the counter follows core_ready in its core_clk chain, so that every
# chain keeps one clock. The flops keep the names that synthesis gives the
# RTL's registers.
#
# Then, as in the routed hold ECO, hold is repaired on the source's
# extracted wires (FUNCTION_ECO_SPEF) with FUNCTION_ECO_HOLD_MARGIN_PS,
# setup kept at FUNCTION_ECO_SETUP_MARGIN_PS, the new cells are legalized
# alone with one free site on each side, and the nets whose pins changed
# and the nets of the new cells lose their wires. flow/common/eco_route.tcl
# routes them. A database that already holds ready_seen stops the stage.

set flow_dir [file normalize [file dirname [info script]]/../..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/eco_procs.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(FUNCTION_ECO_SOURCE)
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SET_RC_TCL)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(FUNCTION_ECO_HOLD_MARGIN_PS)
set setup_margin $::env(FUNCTION_ECO_SETUP_MARGIN_PS)

eco::apply_swaps "Function ECO" $::env(FUNCTION_ECO_SWAPS)

set spef $::env(FUNCTION_ECO_SPEF)
if { ![file readable $spef] } {
  utl::error FLW 990 "Function ECO: missing parasitics $spef."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
reports::stage function_eco_input

namespace eval function_eco {
  variable cells {}
}

proc function_eco::inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 991 "Function ECO: no instance $name."
  }
  return $inst
}

proc function_eco::pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 991 "Function ECO: [$inst getName]/$pin has no net."
  }
  return $net
}

proc function_eco::new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 992 "Function ECO: net $name exists already."
  }
  return [odb::dbNet_create $block $name]
}

# A new cell at the place of another, with its pins on the given nets
proc function_eco::new_cell { master_name name near connections } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 993 "Function ECO: no master $master_name."
  }
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 992 "Function ECO: instance $name exists already."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net } $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 993 "Function ECO: $master_name has no pin $pin."
    }
    $iterm connect $net
  }
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  lappend ::function_eco::cells $inst
  return $inst
}

# The scan input that a flop's QN drives, the next step of its chain
proc function_eco::next_scan_input { flop } {
  set found {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      lappend found $iterm
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 994 "Function ECO: [$flop getName] drives [llength $found] scan inputs, expected one."
  }
  return [lindex $found 0]
}

# The net at the root of a buffer tree
proc function_eco::buffer_root { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

if { [$block findInst {u_reg_port/ready_seen$_DFF_P_}] ne "NULL" } {
  utl::error FLW 995 "Function ECO: the database holds u_reg_port/ready_seen already; it is of the RTL that the ECO brings."
}

lassign [eco::snapshot $block] before pins_before
global_route -start_incremental

# ready_seen behind ready_sync, in the reg_clk chain after u_ready_sync's last flop
set sync_last [function_eco::inst {u_reg_port/u_ready_sync/data_out$_DFF_P_}]
set echo_first [function_eco::inst {u_reg_port/u_ready_echo_sync/stage0$_DFF_P_}]
set ready_sync_net [$block findNet u_reg_port/ready_sync]
if { $ready_sync_net eq "NULL" || [[$echo_first findITerm D] getNet] ne $ready_sync_net } {
  utl::error FLW 996 "Function ECO: u_ready_echo_sync's first flop does not take u_reg_port/ready_sync."
}
set reg_chain_next [function_eco::next_scan_input $sync_last]
set seen_qn [function_eco::new_net u_reg_port/ready_seen_qn]
set seen [function_eco::new_net u_reg_port/ready_seen]
set seen_flop [function_eco::new_cell SDFHx1_ASAP7_75t_L {u_reg_port/ready_seen$_DFF_P_} $sync_last [list \
  CLK [function_eco::pin_net $sync_last CLK] D $ready_sync_net SE [function_eco::pin_net $sync_last SE] \
  SI [function_eco::pin_net $sync_last QN] QN $seen_qn]]
function_eco::new_cell INVx1_ASAP7_75t_R u_reg_port/function_eco_ready_seen_inv $sync_last [list A $seen_qn Y $seen]
[$echo_first findITerm D] disconnect
[$echo_first findITerm D] connect $seen
$reg_chain_next disconnect
$reg_chain_next connect $seen_qn

# settle_count, in core_ready's chain after core_ready
set ready_flop [function_eco::inst {u_reg_port/core_ready$_SDFF_PP0_}]
set ready_net [$block findNet u_reg_port/core_ready]
if { $ready_net eq "NULL" } {
  utl::error FLW 996 "Function ECO: no net u_reg_port/core_ready."
}
set held_net [function_eco::pin_net $ready_flop D]

# The register port's core reset: the input of the ready flag's next-state
# driver that core_rst_sync_n's buffer tree drives
set held_driver "NULL"
foreach iterm [$held_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set held_driver [$iterm getInst]
  }
}
set reset_net "NULL"
if { $held_driver ne "NULL" } {
  foreach iterm [$held_driver getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [[function_eco::buffer_root $net] getName] eq "core_rst_sync_n" } {
      set reset_net $net
    }
  }
}
if { $reset_net eq "NULL" } {
  utl::error FLW 996 "Function ECO: the driver of [$held_net getName] takes no copy of core_rst_sync_n."
}

set core_chain_next [function_eco::next_scan_input $ready_flop]
set previous [function_eco::pin_net $ready_flop QN]
set ports [dict create core_rst_n $reset_net core_ready $ready_net core_ready_held $held_net]
for { set bit 0 } { $bit < 6 } { incr bit } {
  set qn [function_eco::new_net u_reg_port/settle_count_qn_$bit]
  set next [function_eco::new_net u_reg_port/settle_count_next_$bit]
  function_eco::new_cell SDFHx1_ASAP7_75t_L "u_reg_port/settle_count\\\[$bit\\\]\$_SDFFE_PN0N_" $ready_flop [list \
    CLK [function_eco::pin_net $ready_flop CLK] D $next SE [function_eco::pin_net $ready_flop SE] \
    SI $previous QN $qn]
  dict set ports "settle_count_n\[$bit\]" $qn
  dict set ports "settle_count_next\[$bit\]" $next
  set previous $qn
}
$core_chain_next disconnect
$core_chain_next connect $previous
set ready_next [function_eco::new_net u_reg_port/core_ready_next]
dict set ports core_ready_next $ready_next
[$ready_flop findITerm D] disconnect
[$ready_flop findITerm D] connect $ready_next

# The patch's cells, on the ports' nets and on new nets of their own
set channel [open $::env(FUNCTION_ECO_PATCH)]
set text [read $channel]
close $channel
set patch_cells 0
foreach { whole master name body } [regexp -all -inline {\n\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach { pin_whole pin net_name } [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    set net_name [string trim $net_name]
    if { [dict exists $ports $net_name] } {
      set net [dict get $ports $net_name]
    } elseif { [regexp {^_\d+_$} $net_name] } {
      set full "u_reg_port/function_eco$net_name"
      set net [$block findNet $full]
      if { $net eq "NULL" } {
        set net [function_eco::new_net $full]
      }
    } else {
      utl::error FLW 997 "Function ECO: the patch's net $net_name is neither a port nor its own."
    }
    lappend connections $pin $net
  }
  function_eco::new_cell $master "u_reg_port/function_eco$name" $ready_flop $connections
  incr patch_cells
}
if { $patch_cells == 0 } {
  utl::error FLW 997 "Function ECO: no cells in $::env(FUNCTION_ECO_PATCH)."
}
foreach net [concat [dict values $ports] [list $seen_qn $seen]] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 } {
    utl::error FLW 998 "Function ECO: net [$net getName] has $drivers drivers and $loads loads."
  }
}
global_connect
utl::info FLW 999 "Function ECO: 7 flops, the inverter and $patch_cells cells of the patch added; the ready flag's old next state has [llength [$held_net getITerms]] pins."
reports::stage function_eco_changed

# Hold repair, as in the routed hold ECO
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
reports::stage function_eco_repaired
report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $report_dir/function_eco_hold.rpt

# Legalize the new and resized cells alone, each with one free site on
# either side so that it abuts no cell that keeps its wires
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 988 "Function ECO: $moved cells that kept their master moved in legalization."
}
check_placement -verbose

# The nets whose pins changed and the nets of the new cells lose their wires
set nets [dict create]
foreach net [$block getNets] {
  if { ![eco::routed_net $net] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco::net_pins $net] } {
    dict set nets $name $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [eco::routed_net $net] } {
      dict set nets [$net getName] $net
    }
  }
}
set clock_nets 0
foreach net [dict values $nets] {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_nets
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 989 "Function ECO: [llength $new_cells] cells new or resized; [dict size $nets] nets to route again, $clock_nets of them clock nets."
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/function_eco_congestion.rpt
global_connect
level::check_supplies

# The database with its guides; flow/common/eco_route.tcl routes it
write_db $::env(LEVEL_DIR)/function_eco_placed.odb
