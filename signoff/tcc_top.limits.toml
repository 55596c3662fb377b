# tcc_top: Ophicleide-TCC with its four slices

kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "slices_off", "bist"]
period_ns = 0.889

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "slices_off", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "slices_off", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_nets_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 138000
