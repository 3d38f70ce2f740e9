kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 3.0 }

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# coefficient stream, west edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# residual stream, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# configuration port, south edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# throughput at four samples per cycle (8K at 30 frames/s), and 4x4 latency
[[goal]]
figure = "bench_ctu_cycles"
max = 3200

[[goal]]
figure = "bench_tu4_latency_cycles"
max = 25

# the derivative's outline, 232.416 x 116.370 um, so the low-power block is pin-compatible with it
[[goal]]
figure = "die_area_um2"
max = 27047

# workload power at TT, at least 10% below kernite_rqt_8k_eco2's 104.2 mW at the same function
[[goal]]
figure = "power_mw"
max = 93.7
