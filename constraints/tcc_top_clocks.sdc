# Top clocks and derates

# Core clock, which also clocks the four slices
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the FIFO macros' derate to 10 %, because their Liberty view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
