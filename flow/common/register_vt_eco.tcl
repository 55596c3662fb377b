# Threshold-voltage ECO of registers on the setup ECO's routed database
#
# The threshold-voltage ECOs swap only combinational cells, and the resizer
# never touches the scan flops (SDF* is a dont-use cell for synthesis, since
# the flow inserts them itself), so a setup path that is all SLVT between
# two LVT flops has no move left but the flops. In the sixteenth top pass
# the setup ECO's sizing left iso_en[3] to rec_idle_status[3] at -3.7 ps on
# the extracted wires.
#
# This stage extracts the routed wires as the final stage does, swaps the
# launching and the capturing register of every setup path under
# REGISTER_VT_ECO_MARGIN_PS to the SLVT twin of its master (same outline and
# pins, so no geometry changes), undoes a swap that leaves a hold path
# through that register under 0 ps, and writes the swaps as a script that
# the final stage applies.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/reports.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(REGISTER_VT_ECO_SOURCE)
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(REGISTER_VT_ECO_MARGIN_PS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/register_vt_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/register_vt_eco_input.spef
}
reports::stage register_vt_eco_input

proc register_twin { inst } {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] ||
       ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] } {
    return ""
  }
  return [$twin getName]
}

# The capturing register (the endpoint's cell) and the launching one (the
# first sequential cell that drives a pin of the path)
proc path_registers { path_end } {
  set registers {}
  set pins [[$path_end path] pins]
  if { ![[lindex $pins 0] is_top_level_port] } {
    lappend registers [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  }
  foreach pin [lrange $pins 1 end] {
    if { [$pin is_top_level_port] } {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [$pin is_driver] && [[$inst getMaster] isSequential] } {
      lappend registers $inst
      break
    }
  }
  return $registers
}

set swaps [dict create]
set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max [expr { $margin * 1e-12 }] -sort_by_slack]
foreach path_end $path_ends {
  foreach inst [path_registers $path_end] {
    set name [$inst getName]
    set twin [register_twin $inst]
    if { $twin eq "" || [dict exists $swaps $name] } {
      continue
    }
    dict set swaps $name [list [[$inst getMaster] getName] $twin]
    replace_cell $name $twin
  }
}
utl::info FLW 960 "Register VT ECO: [llength $path_ends] setup paths under $margin ps, [dict size $swaps] registers to SLVT."

# A swapped register on a hold path under 0 ps goes back to its flavour
set undone 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 4 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set name [get_full_name [$pin instance]]
    if { [dict exists $swaps $name] } {
      replace_cell $name [lindex [dict get $swaps $name] 0]
      dict unset swaps $name
      incr undone
    }
  }
}
utl::info FLW 961 "Register VT ECO: $undone swaps undone for hold."
reports::stage register_vt_eco

set out [open $::env(LEVEL_DIR)/register_vt_eco_swaps.tcl w]
puts $out "# Written by flow/common/register_vt_eco.tcl: [dict size $swaps] registers swapped to SLVT"
dict for {name pair} $swaps {
  puts $out [list level::swap_master $name [lindex $pair 1]]
}
close $out
