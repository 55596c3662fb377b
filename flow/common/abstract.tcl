# Timing and layout views of a level

# Read the settings that ORFS resolved for the level
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)
set view_dir $::env(LEVEL_DIR)
if { [info exists ::env(VIEW_DIR)] } {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# Load one corner only. With several corners in one session the fast view
# gets the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if { ![dict exists $corner_libs $corner] } {
  utl::error FLW 760 "Unknown view corner $corner, expected slow, typical or fast."
}
set source_db $::env(VIEW_SOURCE)
utl::info FLW 761 "Views: $design at corner $corner from [file tail $source_db]"

# Take a hardened partition's view at this corner, from VIEW_MACRO_DIR where
# it is given. Macros with a typical view only serve every corner.
set macro_libs {}
set partition_masters {}
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [regexp {^(.*)_slow\.lib$} [file tail $lib] -> master] } {
    lappend partition_masters $master
    set lib_dir [file dirname $lib]
    if { [info exists ::env(VIEW_MACRO_DIR)] } {
      set lib_dir $::env(VIEW_MACRO_DIR)
    }
    set lib [file join $lib_dir ${master}_$corner.lib]
  }
  if { ![file readable $lib] } {
    utl::error FLW 764 "Views: missing macro view $lib."
  }
  lappend macro_libs $lib
}

read_db $source_db
foreach lib [concat $::env([dict get $corner_libs $corner]) $macro_libs] {
  read_liberty $lib
}

# Read the flow SDC without port drivers, because write_timing_model would
# count the clock port's driving cell into every arc (about 25 ps).
# A database from before the clock tree is timed with ideal clocks.
set stage [file rootname [file tail $source_db]]
set ::clock_tree_built [expr { $stage ni {floorplan pdn placed} }]
set ::no_port_drivers 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

# Take the SDC's port loads out before anything is timed, because
# write_timing_model counts the load on an output port into every value of
# that output's arcs. With the slice's 10 fF, rec_data[55]'s arc at FF read
# 212.6 ps at 1.44 fF against 199.8 ps without it; the top's own load on
# the pin then came on top, and hold at the top read 12.8 ps late.
set_load 0 [all_outputs]

# Take wires from the final stage's extraction. It uses one model for every
# corner and writes no typical file, so the typical view reads final.spef.
# Earlier databases are timed on placement estimates.
if { $stage eq "final" } {
  set spef [file join [file dirname $source_db] final_$corner.spef]
  if { $corner eq "typical" } {
    set spef [file join [file dirname $source_db] final.spef]
  }
  if { ![file readable $spef] } {
    utl::error FLW 765 "Views: missing parasitics $spef."
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Setup and hold of each input, measured here. write_timing_model gives
# each input one number for each check, and the top cannot derate a check
# as it derates a delay arc: on the slice at FF its hold of cin_data[131]
# read 79.3 ps, where the flat timing of both netlists (the top's 0.95 and
# 1.05 derates on the slice's cells) put the flop's hold 15.8 ps later and
# missed it at the top by 4.5 ps. So each check is timed from the input
# at the clock port's edge, with the level's own derates (the top's are
# the same), no uncertainty (the top gives its own) and the RAMs' wider
# derate: hold is the latest capture less the earliest data, setup the
# latest data less the earliest capture, for rising and falling data
# apart, over every endpoint that the input reaches.
set input_checks [dict create]
set_clock_latency -source 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Each input keeps the clock of its SDC input delay, at the clock's edge
set launch_clocks [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set ends [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] > 0 && [get_property [lindex $ends 0] startpoint_clock] ne "" } {
    dict set launch_clocks $name [get_full_name [get_property [lindex $ends 0] startpoint_clock]]
  } elseif { [llength [all_clocks]] == 1 } {
    # An input that the SDC leaves free (the scan inputs in the flow's
    # constraints) is timed at the level's one clock
    dict set launch_clocks $name [get_full_name [lindex [all_clocks] 0]]
  }
}
set_clock_uncertainty 0 [all_clocks]
dict for { name clock } $launch_clocks {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
}
set period_of [dict create]
foreach clock [all_clocks] {
  dict set period_of [get_full_name $clock] [get_property $clock period]
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { ![dict exists $launch_clocks $name] } {
    continue
  }
  foreach edge {rise fall} {
    foreach side {min max} {
      set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
      if { [llength $ends] == 0 } {
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        continue
      }
      if { $side eq "min" } {
        dict set input_checks $name hold $edge [expr { -$slack }]
      } else {
        set clock [get_full_name [get_property $end endpoint_clock]]
        dict set input_checks $name setup $edge [expr { [dict get $period_of $clock] - $slack }]
      }
    }
  }
}
utl::info FLW 769 "Views: setup and hold of [dict size $input_checks] inputs measured with the level's derates."

# Write the arcs without OCV derates, because the top's SDC derates the
# block's arcs as cell delays and would count them twice. The RAMs keep
# the part of their 10 % derate that the top's 5 % does not cover.
unset_timing_derate
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ni $partition_masters } {
    lappend macro_masters $master
  }
}
foreach master [lsort -unique $macro_masters] {
  set_timing_derate -early -cell_delay [expr { 0.90 / 0.95 }] [get_lib_cells */$master]
  set_timing_derate -late -cell_delay [expr { 1.10 / 1.05 }] [get_lib_cells */$master]
}

# Keep the source latency out of the model, the top gives its own
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Write the timing view of this corner
set lib_file [file join $view_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# write_timing_model gives each output one clock-to-output arc, from the
# latest path. A corner's view serves both checks at the top, so the fast
# and typical views, where hold is the closer check (the top's recorded
# margins: hold +1.6 ps at FF and +9.5 ps at TT, setup +175.6 ps and
# +117.3 ps), carry the earliest path instead: each output arc moves by the
# output's min arrival less its max arrival at this corner, for rising and
# falling outputs apart. The slow view keeps the latest path for setup.
# At FF on the slice, rec_data[55] moved by -11.7 ps (min 187.2 ps, max
# 198.9 ps); the top's flat timing of both netlists read hold there 15 ps
# worse than the top did on the unshifted view.
set hold_view [expr { $corner in {fast typical} }]
set shifts [dict create]
if { $hold_view } {
  foreach port [get_ports -quiet *] {
    if { [get_property $port direction] ne "output" } {
      continue
    }
    set name [get_full_name $port]
    # Arrivals at the pin that drives the port, which STA keeps on paths
    # that the SDC leaves unconstrained or false (the scan outputs) too
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet [[$bterm getNet] getName]] -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    foreach edge {rise fall} {
      set latest [get_property $drivers arrival_max_$edge]
      set earliest [get_property $drivers arrival_min_$edge]
      if { [string is double -strict $latest] && [string is double -strict $earliest] &&
           abs($latest) < 1e6 && abs($earliest) < 1e6 } {
        dict set shifts $name $edge [expr { $earliest - $latest }]
      }
    }
  }
}

# Rewrite the view: the moved output tables, and each input's checks as
# measured above. An input check that no path measured (an input that the
# SDC leaves false) keeps the model's number.
set channel [open $lib_file]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set kind ""
set table ""
set moved 0
set largest 0.0
set checks_set 0
set checks_kept 0
set kept_pins {}
set kept {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set kind ""
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set kind ""
  } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    set kinds {rising_edge launch falling_edge launch setup_rising setup recovery_rising setup
      hold_rising hold removal_rising hold}
    set kind [expr { [dict exists $kinds $type] ? [dict get $kinds $type] : "other" }]
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(([^)]*)\)} $line -> table template] } {
    if { $kind in {setup hold} && $template ne "scalar" } {
      utl::error FLW 770 "Views: the $kind check of $pin is a table ($template), not one number."
    }
  } elseif { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] } {
    if { $hold_view && $kind eq "launch" && $table in {cell_rise cell_fall} } {
      set edge [expr { $table eq "cell_rise" ? "rise" : "fall" }]
      if { ![dict exists $shifts $pin $edge] } {
        utl::error FLW 766 "Views: no min and max path to output $pin ($edge) for its hold view."
      }
      set shift [dict get $shifts $pin $edge]
      if { $shift > 0.0 } {
        utl::error FLW 767 "Views: the earliest path to $pin ($edge) is later than the latest ($shift ps)."
      }
      set largest [expr { min($largest, $shift) }]
      set shifted {}
      foreach value [split $values ,] {
        lappend shifted [format %.5f [expr { [string trim $value] + $shift }]]
      }
      set line "$head[join $shifted ,]$tail"
      incr moved
    } elseif { $kind in {setup hold} && $table in {rise_constraint fall_constraint} } {
      set edge [expr { $table eq "rise_constraint" ? "rise" : "fall" }]
      if { [dict exists $input_checks $pin $kind $edge] } {
        set line "$head[format %.5f [dict get $input_checks $pin $kind $edge]]$tail"
        incr checks_set
      } else {
        incr checks_kept
        lappend kept_pins $pin
      }
    }
  }
  lappend kept $line
}
set channel [open $lib_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
if { $hold_view } {
  utl::info FLW 768 "Views: $moved clock-to-output tables moved to the earliest path, by up to [format %.1f $largest] ps."
}
utl::info FLW 771 "Views: $checks_set input checks set as measured, $checks_kept kept from the model (no path: [lsort -unique $kept_pins])."

# Drop the clock tree arcs from a view of a level without a tree. The model
# writer takes them from the untreed clock net (over 1 ns), and the top then
# moves every output arc that much earlier, although the arcs already count
# from the ideal edge.
if { !$::clock_tree_built } {
  set lines [split [read [open $lib_file]] "\n"]
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if { $depth == 0 && [string trim $line] eq "timing() \{" } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 && ![string match *_clock_tree_path* [join $group]] } {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
utl::info FLW 762 "Views: wrote $lib_file"

# Write the layout view once, with the slow corner
if { $corner eq "slow" } {
  set lef_file [file join $view_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  utl::info FLW 763 "Views: wrote $lef_file"
}
