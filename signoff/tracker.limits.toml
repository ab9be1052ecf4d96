kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline of one partition: a 1:2 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9400
