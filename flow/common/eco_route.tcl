# Detailed route of an ECO's database, one attempt a session
#
# Reads ECO_ROUTE_WORK, whose changed nets have guides and no wires, finds
# the access points of every pin and routes. On success it writes
# ECO_ROUTE_OUT and the router's violation report ECO_ROUTE_DRC.
#
# Should the router stop on a pin without access point (DRT-1231), the
# next attempt routes more of the block again: after the first stop every
# signal net loses its wires and the clock nets keep theirs, so that the
# tree's arrivals, on which the hold repair was timed, stay; after the
# second every net loses its wires. A new global route gives them guides,
# the database goes back to ECO_ROUTE_WORK, and the session ends with
# code 3, so that the next attempt starts in a new session. In the
# seventeenth build a second attempt in the same session began with the
# first one's 353 violations and ended with the same 353 after 17 rounds.
#
# Freeing only the nets of the pin's cell, or of the cells around it, does
# not serve: the hold ECO's route of that build stopped on a scan-enable
# pin whose net it had freed itself, and the first attempt of the routed
# hold ECO stopped on the same pin again, 10 to 20 % into the router's first
# round, far from any changed net. After pin_access every pin of the
# block had a preferred access point in the database.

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

if { [string first DRT-1231 $message] < 0 } {
  utl::error FLW 984 "$name route stopped: $message"
}
if { $attempt >= 3 } {
  utl::error FLW 985 "$name route stopped on a pin without access point (DRT-1231) with every net routed again."
}
# The router writes its wires to the database only at its end, so the
# database in memory is still the one that was read
set freed 0
foreach net [$block getNets] {
  if { ![eco::routed_net $net] || [$net getWire] eq "NULL" } {
    continue
  }
  if { $attempt == 1 && [$net getSigType] eq "CLOCK" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr freed
}
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layers adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
global_route -congestion_iterations 30 -verbose
global_connect
write_db $::env(ECO_ROUTE_WORK)
set kept [expr { $attempt == 1 ? "clock nets keep their wires" : "clock nets too" }]
utl::warn FLW 987 "$name route stopped on a pin without access point (DRT-1231); $freed nets lose their wires ($kept) and have a new global route, for attempt [expr { $attempt + 1 }]."
exit 3
