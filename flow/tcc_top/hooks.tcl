# Top procedures that the common stage scripts call

source [file dirname [info script]]/domains.tcl

namespace eval level {}

# Every supply pin on the net of its domain, counted by net
proc level::check_supplies { } {
  top::check_supplies
}

# Clock gate of a macro's clock pin
set ::env(MACRO_GATE_CELL) ICGx4_ASAP7_75t_R

# Clock tree structure, read by the tree stage alone
# Clock gates take groups of the tree's cluster size and diameter, each on
# an LVT gate of its own, the flops' Vt. ICGx2 gave 11,002 clock pins over
# 45 ps of slew at the slow corner on the M3 estimate.
set ::env(TREE_GATE_CELL) ICGx3_ASAP7_75t_L
# Early leaves of the tree take chains of these buffers up to the latest
# leaf, measured again over the rounds (see tree::pad_leaves). A BUFx2
# ahead of a leaf's BUFx12f delays about 33 ps at SS.
set ::env(TREE_PAD_BUFFER) BUFx2_ASAP7_75t_L
set ::env(TREE_PAD_STEP_PS) 20
set ::env(TREE_PAD_ROUNDS) 4
