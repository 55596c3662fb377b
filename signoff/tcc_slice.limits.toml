# tcc_slice: one of the four slice partitions of Ophicleide-TCC

kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.889

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 23300
