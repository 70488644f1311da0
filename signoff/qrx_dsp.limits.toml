# qrx_dsp: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram7_256x32 = 3.0, fakeram_256x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pi_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: one symbol every two cycles
[[goal]]
figure = "symbols_per_cycle"
value = "bench_window_symbols / bench_window_cycles"
min = 0.5

# west-to-east latency, constant and at most 504 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 504

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# sample port to phase-code port
[[goal]]
figure = "bench_max_timing_loop_cycles"
max = 12

# outline fixed at RTL freeze: 2:1 die at 54% starting utilization, 198.72 x 99.36 um
[[goal]]
figure = "die_area_um2"
max = 19745
