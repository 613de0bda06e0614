kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "hn_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ras_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_flits_per_cycle"
min = 6.0

[[goal]]
figure = "bench_flag_latency_cycles"
max = 6

# The outline fixed at RTL freeze, from 48% starting utilization in a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
min = 20090
max = 20110
