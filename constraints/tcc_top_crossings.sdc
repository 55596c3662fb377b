# Top clock crossings and asynchronous resets

# The register port's request and acknowledge cross through two-flop synchronizers, and the
# address, write data and read data stay stable while they cross. Bound every crossing to one
# core_clk period, the shorter of the two, and drop hold, which is meaningless between the
# unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 889
# Same reason as above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same reason as above, for the acknowledge and the read data
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 889
# Same reason as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Both resets are asserted asynchronously and released through their synchronizers. Bound
# each route to one core_clk period beyond its input delay, and drop removal, which the
# synchronizer makes safe. The input delay counts from the mean clock arrival at the
# registers, so the bound counts from there too. With several corners loaded the slow
# corner's mean serves all of them.
proc reset_mean_arrival {clock} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    set mean [mean_clock_arrival $clock slow]
  }
  return $mean
}
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {[reset_mean_arrival core_clk] + 360 + 889}]
# Same reason as above
set_false_path -hold -from [get_ports core_rst_n]
# Same reason as above, for the register port's reset
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {[reset_mean_arrival reg_clk] + 4500 + 889}]
# Same reason as above
set_false_path -hold -from [get_ports reg_rst_n]
