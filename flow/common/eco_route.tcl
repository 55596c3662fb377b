# Detailed route of an ECO's database, one attempt a session
#
# Reads ECO_ROUTE_WORK, whose changed nets have guides and no wires, finds
# the access points of every pin and routes. On success it writes
# ECO_ROUTE_OUT and the router's violation report ECO_ROUTE_DRC.
#
# Should the router stop on a pin without access point (DRT-1231), the
# nets of that pin's cell lose their wires; where they have none left, the
# signal nets of every cell within ECO_ROUTE_RADIUS_UM times the attempt
# number of it lose theirs. A new global route gives them guides, the
# database goes back to ECO_ROUTE_WORK, and the session ends with code 3,
# so that the next attempt starts in a new session. In the seventeenth
# build a second attempt in the same session began with the first one's
# 353 violations and ended with the same 353 after 17 rounds.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/corners.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/eco_procs.tcl
source $::env(LEVEL_HOOKS)
read_db $::env(ECO_ROUTE_WORK)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set name $::env(ECO_ROUTE_NAME)
set attempt $::env(ECO_ROUTE_ATTEMPT)

# Every routed net without wires needs guides
set open_nets 0
set unguided {}
foreach net [$block getNets] {
  if { [eco::routed_net $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open_nets
    if { [llength [$net getGuides]] == 0 } {
      lappend unguided [$net getName]
    }
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 980 "$name route: [llength $unguided] nets without wires have no guides, such as [lrange $unguided 0 4]."
}
utl::info FLW 981 "$name route, attempt $attempt: $open_nets nets to route."

pin_access
set failed [catch {
  detailed_route -output_drc $::env(ECO_ROUTE_DRC) -save_guide_updates -drc_report_iter_step 5 -verbose 1
} message]
if { !$failed } {
  set violations [detailed_route_num_drvs]
  utl::info FLW 982 "$name route: $violations violations left."
  write_db $::env(ECO_ROUTE_OUT)
  if { $violations > 0 } {
    utl::warn FLW 983 "$name route left $violations violations, see [file tail $::env(ECO_ROUTE_DRC)]."
  }
  exit 0
}

# The pins that the router names, from the error and from the log, which
# the tool may not have flushed yet
set text $message
if { [info exists ::env(ECO_ROUTE_LOG)] && [file readable $::env(ECO_ROUTE_LOG)] } {
  set channel [open $::env(ECO_ROUTE_LOG)]
  append text "\n" [read $channel]
  close $channel
}
set phrases [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
if { [llength $phrases] == 0 } {
  utl::error FLW 984 "$name route stopped: $message"
}
# The router writes its wires to the database only at its end, so the
# database in memory is still the one that was read
global_route -start_incremental
set radius [ord::microns_to_dbu [expr { $::env(ECO_ROUTE_RADIUS_UM) * $attempt }]]
set freed 0
set cells {}
foreach phrase $phrases {
  set inst [eco::find_pin_inst $block [lindex [split $phrase " "] 1]]
  if { $inst eq "NULL" } {
    utl::error FLW 985 "$name route: the router's pin in '$phrase' names no cell."
  }
  lappend cells [$inst getName]
  set own 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [eco::routed_net $net] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr own
    }
  }
  incr freed $own
  if { $own > 0 } {
    continue
  }
  # The cell's own nets have no wires: free the signal nets around it
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $radius }]
  set x1 [expr { [$box xMax] + $radius }]
  set y0 [expr { [$box yMin] - $radius }]
  set y1 [expr { [$box yMax] + $radius }]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
         [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
}
if { $freed == 0 } {
  utl::error FLW 986 "$name route stopped on pins without access point (cells $cells), and no net around them has wires left to free."
}
global_route -end_incremental -allow_congestion
global_connect
write_db $::env(ECO_ROUTE_WORK)
utl::warn FLW 987 "$name route stopped on pins without access point (cells $cells); $freed nets lose their wires for attempt [expr { $attempt + 1 }]."
exit 3
