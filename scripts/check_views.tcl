# Hand-off views against the final database

set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set source_db $::env(VIEW_SOURCE)
set level_dir [file dirname $source_db]
set corners $::env(VIEW_CORNERS)
set modes $::env(VIEW_MODES)
puts "Checking the views in $view_dir against $source_db"

set failures {}
proc check { name ok detail } {
  global failures
  puts [format "views %-28s %s  %s" $name [expr { $ok ? "PASS" : "FAIL" }] $detail]
  if { !$ok } {
    lappend failures $name
  }
}

proc read_text { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Stop at the first missing or empty file
set expected [list $design.gds $design.lef $design.v $design.pg.v $design.upf]
foreach corner $corners {
  lappend expected ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend expected ${design}_$mode.sdc
}
set missing {}
foreach name $expected {
  set path [file join $view_dir $name]
  if { ![file isfile $path] || [file size $path] == 0 } {
    lappend missing $name
  }
}
check files [expr { [llength $missing] == 0 }] "[llength $expected] expected, missing: $missing"
if { [llength $missing] > 0 } {
  exit 1
}

# Ports and outline of the database
read_db $source_db
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $micron }]
set die_height [expr { double([$die dy]) / $micron }]
set all_ports {}
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  lappend all_ports [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_ports [$bterm getName]
  } else {
    lappend signal_ports [$bterm getName]
  }
}
set all_ports [lsort $all_ports]
set signal_ports [lsort $signal_ports]
set signal_buses [lsort -unique [lmap port $signal_ports { regsub {\[\d+\]$} $port {} }]]
puts "database: [llength $signal_ports] signal and [llength $supply_ports] supply ports,\
  die [format %.3f $die_width] x [format %.3f $die_height] um"

# Compare the LEF's outline and pins
set lef [read_text [file join $view_dir $design.lef]]
set lef_width 0
set lef_height 0
regexp {\n\s*MACRO\s+(\S+)} $lef -> lef_macro
regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height
set lef_pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] { set name }]]
check lef_macro [expr { $lef_macro eq $design }] "MACRO $lef_macro"
check lef_size [expr { abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001 }] \
  "SIZE $lef_width BY $lef_height"
check lef_pins [expr { $lef_pins eq $all_ports }] \
  "[llength $lef_pins] pins, [llength $all_ports] ports in the database"

# Read the pins of each corner's Liberty and the clock-to-output of every
# output, the later of rise and fall at the smallest load. The model writer
# gives the supply pins as plain inputs.
set clock_to_output [dict create]
foreach corner $corners {
  dict set clock_to_output $corner [dict create]
  set lib_pins {}
  set pin ""
  set launch 0
  set table ""
  foreach line [split [read_text [file join $view_dir ${design}_$corner.lib]] \n] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      lappend lib_pins $pin
      set launch 0
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set launch 0
    } elseif { [regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line] } {
      set launch 1
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
    } elseif { $launch && $table in {cell_rise cell_fall} && [regexp {^\s*values\("([0-9.eE+-]+)} $line -> value] } {
      if { ![dict exists $clock_to_output $corner $pin] || $value > [dict get $clock_to_output $corner $pin] } {
        dict set clock_to_output $corner $pin $value
      }
    }
  }
  set lib_pins [lsort -unique $lib_pins]
  check liberty_pins_$corner [expr { $lib_pins eq $all_ports }] \
    "[llength $lib_pins] pins, [llength $all_ports] ports in the database"
}

# Every output arc must be faster at the fast corner than at the typical
# one, and faster there than at the slow one
set arcs [dict keys [dict get $clock_to_output slow]]
check liberty_arcs [expr { [llength $arcs] > 0 && [lsort [dict keys [dict get $clock_to_output fast]]] eq [lsort $arcs] }] \
  "[llength $arcs] outputs with a clock arc at slow, [dict size [dict get $clock_to_output fast]] at fast"
set out_of_order {}
set worst_margin ""
foreach pin $arcs {
  set slow [dict get $clock_to_output slow $pin]
  set fast [expr { [dict exists $clock_to_output fast $pin] ? [dict get $clock_to_output fast $pin] : "" }]
  set typical [expr { [dict exists $clock_to_output typical $pin] ? [dict get $clock_to_output typical $pin] : "" }]
  if { $fast eq "" || $typical eq "" || !($fast < $typical && $typical < $slow) } {
    lappend out_of_order "$pin ($fast, $typical, $slow)"
    continue
  }
  if { $worst_margin eq "" || $slow - $fast < [lindex $worst_margin 0] } {
    set worst_margin [list [expr { $slow - $fast }] $pin $fast $typical $slow]
  }
}
set closest ""
if { $worst_margin ne "" } {
  lassign $worst_margin margin pin fast typical slow
  set closest [format "closest %s: fast %.1f, typical %.1f, slow %.1f ps" $pin $fast $typical $slow]
}
check liberty_clock_to_output [expr { [llength $arcs] > 0 && [llength $out_of_order] == 0 }] \
  "[llength $out_of_order] out of order [lrange $out_of_order 0 2]; $closest"

# Compare the netlists' port lists with the database and with each other
foreach {kind file} [list logical $design.v supply $design.pg.v] {
  set text [read_text [file join $view_dir $file]]
  set header ""
  regexp "(?:^|\\n)module\\s+\\\\?$design\\s*\\((\[^;\]*)\\);" $text -> header
  set ports [lsort [lmap word [split $header ", \n"] { if { $word eq "" } continue; string trim $word "\\ " }]]
  dict set netlist_ports $kind $ports
}
set logical [dict get $netlist_ports logical]
set supply [dict get $netlist_ports supply]
check netlist_ports [expr { [llength $logical] > 0 && $logical eq $signal_buses }] \
  "[llength $logical] ports in $design.v, [llength $signal_buses] signal buses in the database"
set supply_extra [lsort [lmap port $supply { if { $port in $logical } continue; set port }]]
set supply_missing [lmap port $logical { if { $port in $supply } continue; set port }]
check netlist_supply_ports [expr { [llength $supply_missing] == 0 && $supply_extra eq [lsort $supply_ports] }] \
  "$design.pg.v adds [join $supply_extra { }], lacks [llength $supply_missing] of $design.v's"

# Copies equal to the flow's files
set copies [list $design.gds $level_dir/final.gds $design.upf upf/$design.upf]
foreach corner $corners {
  set spef final_$corner.spef
  if { $corner eq "typical" } {
    set spef final.spef
  }
  lappend copies ${design}_$corner.spef $level_dir/$spef
}
foreach {view origin} $copies {
  set same [expr { [catch { exec cmp -s [file join $view_dir $view] $origin }] == 0 }]
  check copy_$view $same "equal to $origin"
}

# Name the design in every SPEF and SDC, and a clock in every SDC
foreach corner $corners {
  set channel [open [file join $view_dir ${design}_$corner.spef] r]
  set head [read $channel 4096]
  close $channel
  check spef_design_$corner [regexp "\\*DESIGN\\s+\"$design\"" $head] "*DESIGN in the header"
}
foreach mode $modes {
  set sdc [read_text [file join $view_dir ${design}_$mode.sdc]]
  set clocks [regexp -all -line {^create_clock } $sdc]
  check sdc_$mode [expr { [regexp "current_design $design" $sdc] && $clocks > 0 }] "$clocks clocks"
}

if { [llength $failures] > 0 } {
  puts "views: [llength $failures] checks failed: $failures"
  exit 1
}
puts "views: every check passed"
