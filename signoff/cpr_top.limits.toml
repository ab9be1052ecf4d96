kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.cpr_pll = 6.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.4

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline of the subsystem: eight partitions at 52% starting utilization, 10 um channels and the PLL spine
[[goal]]
figure = "die_area_um2"
max = 130500
