# Slice procedures that the common stage scripts call

namespace eval level {}

# Every supply pin on VDD_SW or VSS, and both nets on block pins
proc level::check_supplies { } {
  supply::check_connections $::env(SUPPLY_NETS)
}

# Clock gate of a macro's clock pin
set ::env(MACRO_GATE_CELL) ICGx4_ASAP7_75t_R
