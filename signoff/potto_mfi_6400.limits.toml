kind = "block"
kit = "asap7"
# twice the planned 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM is counted at 4 mW for the drop
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x34 = 4.0
macro_mw.fakeram_256x128 = 4.0

# functional clocks, 1.6 GHz core (DDR5-6400 grade)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_ts"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.020]

# one test clock on all four trees
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# phy ports on clk_phy
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "dimm_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# sustained workload: one BL16 burst per subchannel every 4 cycles
[[goal]]
figure = "bench_cycles_per_burst"
max = 4.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_command_latency_cycles"
max = 3

# commands and write data share one latency
[[goal]]
figure = "write_minus_command_latency"
value = "bench_write_latency_cycles - bench_command_latency_cycles"
min = 0
max = 0

# outline at RTL freeze: 30,079 um2 of cells and SRAMs at 62% utilization,
# aspect 1.0 to 1.25, with the die margin around the core
[[goal]]
figure = "die_area_um2"
min = 49500
max = 50000
