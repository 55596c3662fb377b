# Top procedures that the common stage scripts call

source [file dirname [info script]]/domains.tcl

namespace eval level {}

# Every supply pin on the net of its domain, counted by net
proc level::check_supplies { } {
  top::check_supplies
}

# Clock gate of a macro's clock pin
set ::env(MACRO_GATE_CELL) ICGx4_ASAP7_75t_R
