# Setup ECO on the hold ECO's routed database
#
# The hold ECO repairs setup and hold on the routed wires' parasitics, but
# its new buffers are timed on the placement estimate until they are
# routed, and the threshold-voltage swaps after it cannot speed a path that
# is already all SLVT. In the sixteenth top pass that left one endpoint at
# -5.5 ps at the final stage (iso_en[3] through slice 3's clamp to
# rec_idle_status[3], about 1 mm of wire there and back).
#
# This stage takes the hold ECO's database with the swaps of the
# threshold-voltage ECO after it, times it on the parasitics that that ECO
# extracted from the same wires, repairs setup to SETUP_ECO_MARGIN_PS by
# sizing alone (the hold buffers stay, no buffer is added), repairs only the hold
# misses that the edits make, legalizes the changed cells alone, and
# routes only the nets that they touch. It extracts nothing itself (see
# flow/common/hold_eco.tcl).

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/eco_procs.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(SETUP_ECO_SOURCE)
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SET_RC_TCL)
set report_dir $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]

# The swaps that follow the source database, each to a master of the same
# outline, as the final stage applies them
proc level::swap_master { inst_name master_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 944 "Setup ECO: no instance $inst_name or master $master_name."
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    utl::error FLW 945 "Setup ECO: $inst_name is a [$old getName], whose outline $master_name does not share."
  }
  $inst swapMaster $master
}
source $::env(SETUP_ECO_SWAPS)

set spef $::env(SETUP_ECO_SPEF)
if { ![file readable $spef] } {
  utl::error FLW 946 "Setup ECO: missing parasitics $spef."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
reports::stage setup_eco_input

lassign [eco::snapshot $block] before pins_before
global_route -start_incremental

# Port registers' clock. The tree hangs groups of ungated registers on
# their own buffers (tree::group_free_registers), and the hold ECO's clock
# balance pads only the tree's leaves (clkbuf_leaf_*). In the sixteenth
# pass a group of nine port registers (u_distributor/pin_data[*]) hung on a
# branch of the fifth level with no pad, 67 ps ahead of the port
# registers' mean at SS, where signoff allows 44.45 ps. A group early by
# more than SETUP_ECO_EARLY_PS against that mean gets BUFx2 pads of about
# SETUP_ECO_PAD_PS each between its buffer and its registers, and as many
# on the data input of each of its registers behind an input port.
source $flow_dir/common/tree_structure.tcl
# Registers whose data input an input port reaches through logic (the D
# pin only: scan_en reaches every register's SE pin), and registers that
# reach an output port, traced on the database
proc port_register_insts { block } {
  set insts [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend pending [list $net [$bterm getIoType]]
    }
  }
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $direction/[$net getName]] } {
      continue
    }
    dict set seen $direction/[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      set register [expr { [$inst findITerm CLK] ne "NULL" }]
      if { $direction eq "INPUT" && [$iterm isInputSignal] } {
        if { $register } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set insts [$inst getName] $inst
            set ::input_registers([$inst getName]) $iterm
          }
        } else {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend pending [list [$out getNet] INPUT]
            }
          }
        }
      } elseif { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { $register } {
          dict set insts [$inst getName] $inst
        } else {
          foreach in [$inst getITerms] {
            if { [$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL" } {
              lappend pending [list [$in getNet] OUTPUT]
            }
          }
        }
      }
    }
  }
  return $insts
}
# Put count buffers between a load pin and its net, beside the pin's cell
proc delay_pin { iterm count master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set input_net [$iterm getNet]
  set base "[$input_net getName]_port_hold"
  for { set k 0 } { $k < $count } { incr k } {
    set index 0
    while { [$block findInst ${base}_buffer$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${base}_buffer$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${base}$index]
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  $iterm disconnect
  $iterm connect $input_net
  global_connect
}
set port_clock_pins {}
foreach inst [dict values [port_register_insts $block]] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin ne "NULL" } {
    lappend port_clock_pins $clock_pin
  }
}
set port_mean [tree::leaf_arrival $port_clock_pins]
if { $port_mean eq "" } {
  utl::error FLW 950 "Setup ECO: no port register has a clock arrival."
}
utl::info FLW 951 "Setup ECO: [llength $port_clock_pins] port registers, clock mean [format %.1f $port_mean] ps at SS."
set padded_groups 0
foreach net [$block getNets] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![string match *_register_group_buffer* [$driver getName]] } {
    continue
  }
  set sinks {}
  set ports 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      if { [lsearch -exact $port_clock_pins $iterm] >= 0 } {
        incr ports
      }
    }
  }
  if { $ports == 0 } {
    continue
  }
  set mean [tree::leaf_arrival $sinks]
  if { $mean eq "" || $port_mean - $mean <= $::env(SETUP_ECO_EARLY_PS) } {
    continue
  }
  set count [expr { int(round(($port_mean - $mean) / double($::env(SETUP_ECO_PAD_PS)))) }]
  tree::delay_net $net $count $::env(TREE_PAD_BUFFER)
  # The same pads on the data input of each register behind an input port
  # keep the input's hold where it was: with the clock pads alone, hold
  # from cnt_data into four of these registers read -6.7 ps at FF in
  # signoff, which counts the input's budget from the mean arrival
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if { [info exists ::input_registers($name)] } {
      delay_pin $::input_registers($name) $count $::env(TREE_PAD_BUFFER)
    }
  }
  incr padded_groups
  utl::info FLW 952 "Setup ECO: [$net getName], $ports of [llength $sinks] registers at ports, mean [format %.1f $mean] ps: $count pads."
}
utl::info FLW 953 "Setup ECO: $padded_groups register groups padded."
reports::stage setup_eco_ports
# Sizing and swaps only: the resizer's buffering builds each net's tree
# from its global route, and on the guides that the hold ECO's detailed
# route saved it could not follow iso_en[3]'s output from driver to loads
# (RSZ-0074, "found route to 1 pins, expected 2", first run of this stage)
repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN_PS) -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
reports::stage setup_eco_setup
if { [catch { repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose } message] } {
  utl::warn FLW 954 "Setup ECO: hold repair stopped: $message"
}
reports::stage setup_eco_repaired

set changed [eco::legalize $block $before]
set nets [eco::nets_to_route $block $pins_before $changed]

# Violations that the source stage's detailed route left
set source_drc $report_dir/[file rootname [file tail $::env(SETUP_ECO_SOURCE)]]_route_drc.rpt
if { ![file readable $source_drc] } {
  utl::error FLW 955 "Setup ECO: missing violation report $source_drc of the source stage."
}
set channel [open $source_drc]
set source_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

if { $source_violations == 0 } {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 947 "Setup ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets to route again."
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/setup_eco_congestion.rpt
} else {
  # Route the whole block again from a new global route. The seventeenth
  # build's hold ECO stopped on a pin without access point (DRT-1231) whose
  # net had no wires left, routed every net again on its saved guides and
  # kept 353 violations through its last 17 rounds. Routing only their nets
  # again stopped on two more such pins, while a route of every net found
  # access for them all.
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/setup_eco_congestion.rpt
  set freed 0
  foreach net [$block getNets] {
    if { [eco::routed_net $net] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 956 "Setup ECO: the source left $source_violations routing violations; [llength $changed] cells changed, and all $freed routed nets are routed again from a new global route."
  if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
    foreach { layers adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/setup_eco_global_route_congestion.rpt
}
global_connect
level::check_supplies

set violations [eco::route $block "Setup ECO" $::env(LEVEL_DIR)/logs/setup_eco.log \
  $report_dir/setup_eco_route_drc.rpt]
utl::info FLW 948 "Setup ECO detailed route: $violations violations left."
write_db $::env(LEVEL_DIR)/setup_eco.odb
if { $violations > 0 } {
  utl::warn FLW 949 "The setup ECO's detailed route left $violations violations, see reports/setup_eco_route_drc.rpt."
}
