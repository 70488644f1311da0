# qrx_dsp_1100mhz: limits of the 1.1 GHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
# each SRAM at 3 mW at 1 GHz, scaled with the clock
macro_mw = { fakeram7_256x32 = 3.3, fakeram_256x64 = 3.3 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: clk at 1.1 GHz, pclk and shift as in the 1.0 GHz part
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# the outline of the 1.0 GHz part, 198.72 x 99.36 um, so the block drops into the same place
[[goal]]
figure = "die_area_um2"
max = 19745
