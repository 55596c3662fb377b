# Rename the clock delay buffers of the eighth pass's routed top
#
# The flow of 80f29a1 gave each buffer behind the clock port the name of
# its output net (core_clk_delay0 to 7), and a Verilog netlist cannot hold
# a cell and a wire of one name, so every check that reads the final
# netlist stopped. The flow now names the buffers apart; this script gave
# the eighth pass's routed database the same names before its final stage.
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set renamed 0
for { set k 0 } { $k < 8 } { incr k } {
  set inst [$block findInst core_clk_delay$k]
  if { $inst eq "NULL" } {
    utl::error FLW 899 "No instance core_clk_delay$k."
  }
  $inst rename core_clk_delay_buffer$k
  incr renamed
}
utl::info FLW 899 "Renamed $renamed clock delay buffers."
write_db $::env(ROUTED_DB)
