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
# synchronizer makes safe.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {360 + 889}]
# Same reason as above
set_false_path -hold -from [get_ports core_rst_n]
# Same reason as above, for the register port's reset
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {4500 + 889}]
# Same reason as above
set_false_path -hold -from [get_ports reg_rst_n]
