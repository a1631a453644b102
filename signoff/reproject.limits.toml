kind = "block"
kit = "asap7"
cells = 84000                      # the estimate of the requirements

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # each SRAM at full access

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666                 # 1.5 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["axr_*", "axw_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.330]
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"  # FIGURE pixels_per_cycle of the workload run
min = 1.6

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles, coordinate to output pixel register
max = 38

[[goal]]
figure = "latency_spread_cycles"   # the same latency in every run and both output formats
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: core 275.4 x 220.32 um (1.25:1), margin 2.16 um
max = 62836.4
